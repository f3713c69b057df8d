.. ============================================================================
.. release_1_2.rst   Release 1.2, a flow whose layouts repeat
.. ============================================================================

=====================================
Run: release 1.2, layouts that repeat
=====================================

1 Question
==========

Three builds of one commit in three folders gave three layouts of release
1.1 (runs/repeatability.rst), so no later change could be shown to keep a
release's masks. Release 1.2 builds the 1.1 RTL afresh, with the spare
clusters placed by the flow (stage 3_2_spares, before legalization and the
clock tree), and its layouts must repeat in folders of any path.

2 Tests of the detailed router
==============================

Each test routed a copy of the release 1.1 start's stage 5_2 database
(``scripts/route_repeat.tcl``) at 8 threads and compared the wires and vias
of every net (``scripts/compare_routes.py``). All runs were made on this
machine, under other load.

=============================================== =================================== ===========
Test                                            Runs compared                       Nets apart
=============================================== =================================== ===========
512 bank_data nets rerouted, one route, a       same folder twice                   0
session each                                    folder with a path 45 characters    0
                                                longer
                                                ``setarch -R``, both folders        0
111 nets given a strong buffer, then the        same folder twice                   0
incremental global and detailed route, absolute folder 45 characters longer          0
paths and FLOW_BUILD set as the flow has them   ``setarch -R``, both folders        0
512 strong buffers, incremental global route    4 runs, and 3 with ``setarch -R``   0 (guides)
only, guides compared
=============================================== =================================== ===========

No single route in a session of its own parted, whatever the path, the
environment or address-space randomization. A run at one thread was lost,
since its script was changed while openroad read it line by line.

The whole stage then ran twice, in two clean clones of c8b4f4f at paths of
different length, both through ``flow/fixed_path.sh`` (below), so that the
tools saw one path and one environment. Both builds were identical up to
stage 5_1 and through the first detailed route (the same violations in
every iteration, the same 36 antenna nets and 118 nets in the first repair
round, whose edits matched line for line). They parted at the incremental
global route of that round, in the same session as the first route:

.. code-block:: text

    build a  [INFO DRT-0157] Number of guides:     386590
    build b  [INFO DRT-0157] Number of guides:     386593
    build a  [INFO DRT-0199]   Number of violations = 4684.
    build b  [INFO DRT-0199]   Number of violations = 4430.

and after the next route 31 against 34 nets broke an antenna ratio.

3 Cause
=======

The global router's incremental mode routes again the nets that the
database reports as changed, and keeps them ordered by their memory
address. In a fresh session the database's nets lie in memory in the order
the file gives, and new nets follow them, so that order repeats (the guide
test above). After a detailed route in the same session, whose eight
threads allocate and free memory in an order of their own, the nets that a
repair round creates land elsewhere on every run, and the incremental route
takes the changed nets in another order. The three builds of release 1.1
parted at the same point, the route after a repair round in the session of
the first route. A path of another length moves the heap as well, but no
test parted on the path alone.

4 Fix
=====

Two changes were made, each on its own reason:

* ``flow/fixed_path.sh`` runs every openroad stage and the ECO in a mount
  namespace of its own, with the checkout and the build folder bound at
  /tmp/eclogite-ovl, from a fixed folder and with only the variables of
  ``flow/stage_variables.txt``, rewritten to those paths. The floorplan
  reads the synthesized netlist without its src attributes. No string that
  the tools hold then depends on where the checkout lies. On its own this
  did not make the stage repeat (section 2).
* Stage 5_2 makes one detailed route a session (``flow/detail_route.tcl``
  with its loop of sessions in ``flow/flow.mk``). A session reads the last
  one's database and state, extracts, repairs, routes once and saves the
  next database, so every incremental global route starts in a fresh
  session.

5 Test of the fix
=================

Both clones were built again from stage 5_2 at 09a0303, with one route a
session, the stages before kept (their stamps unchanged). The two builds
made the same 11 routes with the same violations in every iteration and
the same guides in every session (386,660 in the second), and their final
layouts were identical: ``scripts/check_fingerprint.py`` passed on all 32
items (instances, pins, and the signal and special shapes of every layer
from Metal1 to TopMetal2), and the two 6_final.def files were equal byte for
byte. The same stage without the change had parted at its second route
(section 2).

That build still left one pin over its limit
(u_bank5.read_data[12]$_DFF_P_/Q at 0.3032 pF against 0.300 pF in the flow's
reading) after the two strong-driver passes of stage 5_2. The diode of a
net that gained a strong driver went back on the driver's side and kept its
long wire, so the same nets came back in every pass. The diode now goes on
the buffer's output, and antenna rounds stop once a round leaves no fewer
nets (0dd37be onward); the release is built from that.

6 Detailed routes
=================

Stage 5_2 of the release 1.1 start (clean clone of 5bc1bb3) ran the
detailed router 15 times in one session: after the resizer round, after
each strong-driver round and in each antenna round. Release 1.2 puts the
antenna diodes, strong drivers, the resizer's repair and timing repair of
the first route into one round, skips a round that has nothing to do, and
stops the antenna rounds once a round leaves no fewer nets. The counts and
times are listed below; the stage times are wall times on this machine
under the load of two builds side by side.

=========================== ============= ============= ==================
Build                       Routes in 5_2 Stage 5_2     Router time
=========================== ============= ============= ==================
1.1 start, 5bc1bb3          15            53 min        not taken apart
1.2, first build (09a0303)  11            52 min        2,766 s
1.2, release build          9 (+1 in 5_3) 38 min        2,031 s in 5_2
=========================== ============= ============= ==================

The first route (540 s) and the first round's route (230 s) are the long
ones. The rest follow a strong-driver round or an antenna round, each
routing a few nets again. The count is still set by the antenna rounds:
the first round's diodes, placed on the first route's wires, fixed 3 of
36 nets, since their nets were routed again in the round, and each
strong-driver round brings new faults on the nets that it routes again.

7 Release run
=============

Clone b (the longer path) was pulled to cb4e967, which changed no stage
input, and ``make signoff NUM_CORES=8`` kept every stage and signed off
both layouts in 41 minutes: SIGNOFF PASS for ``overlay_engine_1_2`` (29
passed; frozen, rebuilt, levels, faults and record not applicable) and
``overlay_engine_eco_1_2`` (30 passed), and every own check passed, the
fingerprints of both layouts against ``runs/fingerprints/`` among them.
Its record was committed as f7e2598, and ``make release NUM_CORES=8`` ran
in the same clone at that commit, again keeping every stage: SIGNOFF PASS
with ``--release`` for ``overlay_engine_1_2`` (30 passed) and
``overlay_engine_eco_1_2`` (31 passed), the record check among them, the
same figures, and every own check passing.

The figures of both revisions against release 1.1 are listed below (slow
corner unless named; port budgets under the ECO's 4.75 and 3.65 ns, read
by ``make port-slack`` on the base before the move).

=============================== ================== ================== ================== ==================
Figure                          Base 1.2           ECO 1.2            Base 1.1           ECO 1.1
=============================== ================== ================== ================== ==================
setup func slow / typ / fast    +0.156 / +2.305 /  +0.153 / +1.274 /  +0.079 / +2.224 /  +0.178 / +1.334 /
                                +2.739 ns          +1.655 ns          +2.699 ns          +1.697 ns
setup shift slow                +4.062 ns          +4.062 ns          +4.003 ns          +4.003 ns
hold slow / typ / fast          +0.218 / +0.119 /  +0.219 / +0.119 /  +0.193 / +0.116 /  +0.171 / +0.103 /
                                +0.050 ns          +0.050 ns          +0.038 ns          +0.031 ns
pixel in, pix_tready            +0.579, +1.021 ns  +0.580, +1.020 ns  +0.686, +1.390 ns  +0.688, +1.387 ns
res_tready, result out          +0.961, +2.163 ns  +0.335, +0.237 ns  +0.962, +2.095 ns  +0.358, +0.359 ns
insertion, skew (own check)     2.585, 0.545 ns    2.588, 0.543 ns    2.654, 0.555 ns    2.675, 0.555 ns
IR drop, worst rail             0.162%             0.162%             0.108%             0.108%
utilization (own check)         52.6%              52.7%              52.6%              52.7%
power, workload                 57.46 mW           57.50 mW           56.75 mW           56.81 mW
LVS instances, nets             176,704, 51,987    176,825, 52,201    177,217, 51,992    177,214, 52,206
ECO cells added, nets rerouted  none               214, 293           434, 329           214 (+9 resized),
                                                                                         339
=============================== ================== ================== ================== ==================

The worst setup path of every layout is still u_sequencer.read_start[0]
to u_feeder.g_group[1].g_pixel[15].below[1]: +0.156 ns in the base, 77 ps
more than in 1.1, and +0.153 ns in the ECO revision, which takes 3 ps of
it. The worst hold path at fast is u_fitter's winner[15] to a lane's score
scan input, +0.050 ns in both revisions (+0.038 and +0.031 ns in 1.1).
The ECO revision needed no sizing step: no base path was within its 0.15 ns
margin.

8 res_tvalid
============

The result-out slack of the ECO revision fell from +0.424 (1.0) and +0.359
(1.1) to +0.237 ns. Its path at slow, from the ECO's port report:

.. code-block:: text

    2.260  u_combiner.out_valid/CLK          leaf 116 of core_clk
    3.173  out_valid/Q  sdfrbpq_1   0.912 ns, 4 loads, 0.136 pF, 0.860 ns slew
    3.772  output15019/X  buf_1     0.599 ns into the first repeater's wire
    5.494  res_tvalid  seven buf_4 repeaters, 1.722 ns along the bus's route

The loss against the base (+2.163 ns before the move) is the bus's wire,
which the repeaters cut into 300 um pieces, and two weak cells ahead of it:
the register is an x1 flop with four loads, and the port's output buffer is
a buf_1 that now drives a long wire to the first repeater. The ECO sizes a
cell only on a path that misses or lies within its margin, so neither was
touched. Sizing the register to sdfrbpq_2 and the buffer to buf_4, which
the ECO's frozen table allows, is the mend; it was not made in this
release.

9 What failed on the way and what was not checked
=================================================

* The first build at the fixed path parted at its second route (section
  2). The second build, one route a session, left one pin 3.2 fF over its
  capacitance limit (section 5). The third stopped at the GDS merge,
  because the fixed environment left out GDS_ALLOW_EMPTY, which the merge
  script reads. The fourth failed signoff's antenna check on
  u_bank0.write_data[7] (ratio 270 on Metal2 at a scan input), which the
  flow's rounds had left, until stage 5_3 gave it one more round.
* The repeatability of the stages before 5_2 rests on the two builds here
  and on runs/repeatability.rst; a run at one thread was lost (section 2).
* The stamps do not hash the thread count, so a stage rerun at another
  count would not be seen; every build here ran at 8 threads.
* A build on another machine was not made.
