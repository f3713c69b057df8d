.. ============================================================================
.. release_1_3.rst   Release 1.3, DROPS saturation by metal-only ECO
.. ============================================================================

=============================================
Run: release 1.3, DROPS by metal-only ECO
=============================================

1 State
=======

Release 1.3 is not made. The register-map revision is in the RTL, the
bench and the documents, and the metal-only stage (``metal_eco/``) was
drawn on the layouts of release 1.1 and tried once on base revision 1.2,
where its new paths missed setup. This record gives what was run.

2 RTL and bench
===============

``rtl/overlay_combiner.v`` gates the count's increment by its own all-ones
term, and a clear lets it through (specification, section 11.2). The base
flow takes the change back out of a copy (``make base-rtl``,
``metal_eco/drops_saturation.patch``, held to ``metal_eco/base_rtl.sha256``).

The backpressure run of the bench reaches 65535 by traffic three times,
with one-beat ROIs that are dropped as they are written, and checks the
hold through 17 further drops, a cfg reset, a CLEAR with a drop in the
cycle before it and in its own cycle, and a core reset. The run grew from
17,981 to 217,631 cycles, 1.1 to 1.8 s of wall time on RTL; signoff's RTL
simulation of all twelve runs took 7.07 s against 4.43 s in release 1.1.
On the gate-level netlist of release 1.1 the run took 67 s of CPU against
about 5 s before (signoff's gate simulation repeats each run eight times,
about one minute more of wall time at 8 jobs). With ``+drops_wrap`` the
same run checks the wrap of the 1.1 RTL, which the 1.2 configurations use.

=============================================== ===========================
Run                                             Result
=============================================== ===========================
signoff function group on the 1.3 RTL           lines 452 of 452, branches
(``--only lock,design,bench,coverage,mutants``) 221 of 221, mutants 29 of
                                                30, control 20 of 20
the same with ``--seed 2``                      mutants 30 of 30, 20 of 20
``tests/cases/drops_wrap_bad.patch``            fails, 5 errors
1.1 RTL with ``+drops_wrap``                    passes
CI dry run of cb4e967, clean clone, 4 threads   20 passed, 0 failed
=============================================== ===========================

Neither mutant draw placed a mutant on the saturation term. Two altered
copies made by hand fail the backpressure run: without the clear term
(2 errors) and with it inverted (5 errors).

3 Metal-only change on the 1.1 layouts
======================================

The stage found no net equal to the all-ones term, since every multi-bit
net of the counter lies on its carry chain, which carries roi_drop. It
built the term from 16 two-input spare gates of clusters 32, 4, 3 and 12
and moved the adder's two roi_drop pins to the gated net (specification,
section 11.3). On base and ECO revision 1.1 the route ended with 0 router
violations and 0 antenna nets; signoff's equiv (against the 1.3
synthesis), frozen (base_layers, ports, pins, outline, clock_tree, and
Via4 to TopMetal2 unchanged), structure, antenna, routing, slack,
electrical, LVS and DRC passed on both, with 0 cells added, removed,
resized or moved and 46 nets routed again. The CLEAR path from cfg_clk
bound at +0.404 ns.

4 Trial on base revision 1.2
============================

``make metal-eco NUM_CORES=4`` ran once on base revision 1.2 of the
release build (clone a, cb4e967). The stage chose 18 spare gates (two
inverters more than on 1.1, in cluster 4), routed 44 nets again with 0
router violations and 0 antenna nets, and failed its own path check:

.. code-block:: text

    New paths  drops_d   slow setup   -0.366  hold    0.840 ns
    New paths  gated     slow setup   -0.366  hold    1.480 ns

The path runs from u_csr.clear_strobe (cfg_clk) through the hold buffer,
the clear term (a nor2_1 with eight loads and 0.90 ns of slew on the 1.2
layout), the hub's and2 and mux2, and the whole carry chain to drops[15].
The route also drew 2 shapes on Metal5 and 4 vias on Via4, layers that the
1.3 frozen table keeps. Both are findings G1 and G4 of the review
(design review, section 5): only the bit 0 sum pin needs the clear term,
and the route must keep to Metal2 to Metal4. Neither fix is made yet, and
no cell-adding change goes out under the name 1.3.

5 Not run
=========

The ECO revision's trial, the 1.3 sign-off, the own checks on a 1.3 layout,
the inventory of spares after 1.3 and a second build of the stage were not
run. The covering runs of findings G1 to G10 are open.
