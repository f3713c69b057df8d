.. ============================================================================
.. eco_router.rst   Routing a read-back routed database again
.. ============================================================================

====================================================
Run: detailed route of a routed database read back
====================================================

1 Question
==========

The base flow could not route a routed database again once it was read
back from disk: the repair stage of the second pass stopped on DRT-1010 on
51 nets (runs/backend_notes.txt, "Repair after detailed route"), so the
repair was moved into the routing session. The ECO must edit and route the
final base database from disk, so this was settled before the ECO script
was written.

2 Runs
======

Both runs read a copy of the third pass's build/flow/6_final.odb
(build/eco_dev/base.odb) with OpenROAD 26Q2 on 4 threads, and made the same
edit: remove_fillers, global_route -start_incremental, one sg13g2_buf_4 made
with odb between output14984 and the port res_tdata[0], detailed_placement
with every other cell LOCKED (1.9 um of displacement), the wire of the
changed net destroyed, global_route -end_incremental, then detailed_route
with 64 iterations. The scripts and logs are build/eco_dev/exp1.tcl and
exp2.tcl with their .log files.

Run 1 routed the edit with nothing else in the session. The router read
every stored wire without a message and ended clean:

.. code-block:: text

    [INFO DRT-0267] cpu time = 00:08:57, elapsed time = 00:02:16   (pin access)
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 00:08:29, elapsed time = 00:02:19   (routing)
    markers 0

Run 2 ran extract_parasitics (the kit's OpenRCX rules, as the repair
stages did) in the same session ahead of the edit. The router stopped at
the start of its first iteration:

.. code-block:: text

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(19.26, 129.99) end=(19.68, 130.62), layer Metal2 on net net29189
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(42.595, 298.77) end=(42.24, 300.72), layer Metal3 on net net14064
    ...
    Error: exp2.tcl, 50 DRT-1010

==================================== ========== ==================== ===========
Session                              DRT-1010   Router violations    Route time
==================================== ========== ==================== ===========
read, edit, route (run 1)            0          3, 2, 3, 0           4.8 min
read, extract, edit, route (run 2)   48 nets    stopped              none
==================================== ========== ==================== ===========

3 Diagnosis
===========

The fault lies in extraction, not in reading the database. extract_parasitics
rewrites the stored wires of the block in place, and the router then joins an
extended end point at a pin edge (y = 129.99, 298.77 or 1133.85 um at the
SRAM rows, and the port pins) with the end of the next segment, which gives
the diagonal that DRT-1010 reports. Both failed repairs of the base had
extracted in the session before routing (build/repair/logs/5_3_repair.log
and build/ana/rr_stage.log show RCX-0045 ahead of DRT-1010). The same
rewrite explains the minimum-area faults of layout a in runs/third_pass.rst,
where extraction dropped the router's patches.

The run that removed the wires of all 2,974 nets with an extended point and
ended its first pass at 265,281 violations was not repeated, so its cause is
not confirmed. It also followed an extraction in the session.

4 Method
========

A routed database read from disk can be edited and routed again, provided
nothing extracts in that session before the last detailed_route. The ECO
script therefore extracts only in child sessions on a written copy (as
flow/detail_route.tcl does), and in its own session only after the final
database and DEF are written. Removing the fill first, the incremental global
route around the edit, locking the unchanged cells in legalization and
destroying only the changed nets' wires were enough. Reading the DEF and
destroying the wires of the nets that the router stopped on were not needed,
and were not tried.
