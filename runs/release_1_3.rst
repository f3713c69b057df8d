.. ============================================================================
.. release_1_3.rst   Release 1.3, DROPS saturation by metal-only ECO
.. ============================================================================

=============================================
Run: release 1.3, DROPS by metal-only ECO
=============================================

1 State
=======

Release 1.3 is made and signed off on both revisions (section 6). The
register-map revision is in the RTL, the bench and the documents. The
metal-only stage (``metal_eco/``) was drawn on the layouts of release 1.1,
tried once on base revision 1.2, where its new paths missed setup (section
4), and changed at f87c525 for the findings of the design review, section 5
(section 5). Section 6 gives the sign-off of release 1.3 on clean clone
r13.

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

5 The change on release 1.2
===========================

5.1 What changed in the stage
-----------------------------

* G1: the adder's carry pin (``_70247_/C``) takes roi_drop & ~&drops, and
  only the bit 0 sum pin (``_70326_/B1``) the copy with the clear term. The
  stage checks the counter's 16 next states on 2,752 cases before it moves
  a pin (specification, section 11.3.1).
* G3: ``make metal-eco`` first holds each start to its committed 1.2
  fingerprint.
* G4: the route keeps to Metal2 to Metal4, with the upper-layer nets held
  and stray guides lowered, and each result is held to its 1.2 fingerprint
  with only Metal1 to Metal4 and Via1 to Via3 allowed to differ.
* G5: the changed nets are counted from the fingerprint listings.
* G6: each far cluster's output goes through its buf_4, and spare outputs
  are held to 0.5 ns of slew at slow.
* G7: the finishing session routes nothing; an antenna violation fails.
* G8: the stage writes the spare inventory.
* G10: the thread count is pinned to 4, and the SDC, Liberty files and
  ``metal_eco.mk`` join the stamp.
* ``make signoff`` and ``make release`` build 1.3 after the 1.2 layouts and
  judge it (G2).

5.2 Runs
--------

Each run was ``make metal-eco`` in clean clone a of release 1.2
(``/var/cache``, built at cb4e967, fingerprints equal to the committed
ones), both revisions side by side at 4 threads each. Both starts passed
their fingerprint check in every run.

===================================== ===========================================================
Stage as run                          Result
===================================== ===========================================================
G1 and the layer range on the global  failed on the slew of two spare outputs: spare_12_or2_out
route, whole range for the detailed   0.689 ns (615 um from an or2_1), spare_4_nor2_out 0.770 ns
route                                 (378 um from a nor2_1); new paths +0.589 ns (carry) and
                                      +3.108 ns (clear term) at slow. The route drew 2 Metal5
                                      wires and 4 Via4 vias (spare_12_or2_out and
                                      spare_4_nor2_out, about 102 um each at y = 157.5 um), read
                                      from a fingerprint of its routed database
buffers added, Metal2 to Metal4 for   stopped: the detailed router refused a guide of an
both routes                           untouched net on Metal5 (DRT-0155, ``_00437_``), as the
                                      flow notes warn
upper-layer nets held, and            stopped: ``-top_routing_layer`` is no longer an option of
``-top_routing_layer Metal4``         ``detailed_route`` (DRT-0510)
without that option                   stopped: the incremental global route had given
                                      spare_12_buf_out a guide on Metal5 (DRT-0155)
stray guides lowered (f87c525)        passed on both revisions
===================================== ===========================================================

5.3 Result at f87c525
---------------------

Both revisions: 0 cells added, moved, resized or removed; 26 spare cells
used; 0 router violations and 0 antenna nets; the detailed route took 4.7
minutes. The fingerprint check passed with Via1, Metal2, Via2, Metal3, Via3
and Metal4 changed and every other layer equal to the 1.2 layout.

Spares used, by kind and cluster (the same on both revisions):

========= ======= ================= ==========================================
Cluster   Place   Cells             Use
========= ======= ================= ==========================================
32 (hub)  1,050,  inv_a, or2, nor2, AND of the three far outputs, the hold
          159 um  nand2, mux2, and2 term with the clear leaf, both gated copies
4         1,180,  and2, mux2, nand2, bits 0, 1, 5, 10, 11, 15
          416 um  inv_a, inv_b,
                  or2, nor2, buf
3         918,    and2, mux2, nand2, bits 2, 3, 4, 12, 13
          417 um  inv_a, or2, buf
12        1,181,  and2, mux2, nand2, bits 6, 7, 8, 9, 14
          642 um  inv_a, or2, buf
========= ======= ================= ==========================================

By kind: 4 each of and2, mux2, nand2 and or2, 2 nor2, 5 inverters and 3
buf_4. Left after release 1.3: 30 nand2, 32 nor2, 30 and2, 30 or2, 30
mux2, 63 inverters, 31 buf_4 and 34 flops, 30 clusters whole
(``reports/spare_inventory.rpt``).

Nets and layers changed (``reports/wire_changes.rpt``):

=========================== ================= =================
Item                        Base revision     ECO revision
=========================== ================= =================
nets whose pins changed     56                56
nets whose wires changed    64                64
redrawn by the router alone 8                 8
Via1 / Metal2 nets          57 / 64           57 / 64
Via2 / Metal3 nets          56 / 56           55 / 55
Via3 / Metal4 nets          27 / 27           26 / 26
Via4 and above              0                 0
nets held for the route     1,954 clock and   1,954 clock and
                            824 upper-layer   856 upper-layer
=========================== ================= =================

New paths, flow constraints, extracted wires:

=================================== ================== ==================
Paths                               Base, setup slow   ECO, setup slow
                                    / hold fast        / hold fast
=================================== ================== ==================
into DROPS, start                   +0.521 / +0.264 ns +0.648 / +0.264 ns
into DROPS, after                   +0.480 / +0.318 ns +0.479 / +0.319 ns
through the clear term              +3.111 / +0.466 ns +3.080 / +0.474 ns
through the carry copy              +0.989 / +0.582 ns +0.948 / +0.582 ns
far outputs (setup slow): cluster   +1.284, +1.061,    +1.265, +1.058,
4, 3, 12                            +0.989 ns          +0.948 ns
=================================== ================== ==================

The worst path into DROPS is an existing one (clear_seen through the carry
chain); the new paths keep at least +0.948 ns. Spare outputs: 0.18 ns of
slew at slow at worst. Register outputs: roi_drop 0.65 ns, drops[9] 0.58
ns (limit 2.5 ns).

6 Sign-off of release 1.3
=========================

6.1 Clean clone
---------------

Clone r13 is a clean clone in ``/var/cache/r13/main``, with an empty build
folder, its own HOME and the requirements' folder beside it. ``make
synth-release final NUM_CORES=8`` and ``make eco NUM_CORES=8`` built the
two layouts of release 1.2 in it at 2569066, in 59 minutes. Those stages'
inputs are the same at every later commit named here, so the runs below
kept them, and ``make metal-eco`` and the own checks held both to the
committed 1.2 fingerprints, which they matched on every layer: a third
clean build, at a third path length, that repeats release 1.2.

6.2 make signoff
----------------

``make -j2 signoff NUM_CORES=12`` at b8939be (60 minutes) kept every 1.2
stage, ran the metal-only stage on both layouts (two sessions a revision,
4 threads each, the two revisions side by side), then the four sign-off
configurations side by side at 3 threads each and the own checks. The
verdicts:

============================= ==================================================
Configuration                 Verdict
============================= ==================================================
``overlay_engine_1_2``        SIGNOFF PASS, 29 passed
``overlay_engine_eco_1_2``    SIGNOFF PASS, 30 passed
``overlay_engine`` (1.3)      SIGNOFF PASS, 30 passed
``overlay_engine_eco`` (1.3)  SIGNOFF PASS, 30 passed
own checks                    35 passed, 2 skipped (see below)
============================= ==================================================

The own checks were the 1.2 set of release 1.2 (fingerprints and their bad
input, scan shift, reset, DR5, floorplan, clock tree, spares, TopMetal2,
and for the ECO revision clock wires, SRAM placement and disturbance
against base 1.2), and for each 1.3 revision its fingerprint against its
1.2 layout with Metal1 to Metal4 and Via1 to Via3 allowed, its wire
changes, scan shift, clock wires against its 1.2 layout (1,954 nets
unchanged, none grown), clock tree, SRAM placement, TopMetal2, floorplan
and disturbance against its own 1.2 start (0 instances touched). The
check of each 1.3 layout against its own 1.3 fingerprint was skipped, and
said so, since those fingerprints were committed with the run's record
(2fe8efe); the release run makes it.

The main figures of the 1.3 configurations are given below.

=================================== ============================ ============================
Figure                              Base 1.3                     ECO 1.3
=================================== ============================ ============================
setup func slow / typ / fast        +0.156 / +2.305 / +2.732 ns  +0.153 / +1.274 / +1.654 ns
setup shift slow / typ / fast       +4.060 / +5.277 / +5.941 ns  +4.060 / +5.277 / +5.941 ns
hold slow / typ / fast              +0.218 / +0.119 / +0.050 ns  +0.219 / +0.119 / +0.050 ns
equiv (1.3 synthesis)               76 outputs, 6,007 registers  76 outputs, 6,007 registers
frozen against the 1.2 layout       0 cells added, removed,      0 cells added, removed,
                                    resized, moved; 64 nets      resized, moved; 64 nets
                                    rerouted; Via4 to TopMetal2  rerouted; Via4 to TopMetal2
                                    0 changes                    0 changes
LVS                                 176,704 instances, 51,987    176,825 instances, 52,201
                                    nets, pass                   nets, pass
DRC, antenna, routing               0, 0, 0                      0, 0, 0
IR drop, power                      0.162%, 57.46 mW             0.162%, 57.50 mW
insertion, skew (own check, slow)   2.586, 0.545 ns              2.588, 0.543 ns
ports under the ECO budgets         not judged (base budgets     pixel in +0.580, pix_tready
(``make port-slack``, clone a)      met in sign-off)             +1.020, res_tready +0.335,
                                                                 res_tvalid +0.237 ns
=================================== ============================ ============================

Against release 1.2, setup at slow is 0.001 ns lower in both revisions,
fast setup 0.007 ns lower in the base, shift setup 0.002 ns lower, and hold
is unchanged. signoff's nets_rerouted (64) equals the stage's count of nets
whose wires changed (design review, G5). The ports of ECO revision 1.3 keep
the figures of ECO revision 1.2. The gate-level simulation of the twelve
runs took 2,919 s in the base configuration, sharing the machine with the
three other runs.

6.3 make release
----------------

The record of the run (``runs/signoff.csv``) and the fingerprints of both
1.3 layouts were committed as 2fe8efe. ``make -j2 release NUM_CORES=8`` ran
in the same clone at 2fe8efe (34 minutes): every stage was kept, the
stage's fingerprint checks passed again, the two 1.3 configurations ran
side by side at 4 threads each, and the own checks ran again.

============================= ==================================================
Configuration                 Verdict
============================= ==================================================
``overlay_engine`` (1.3)      SIGNOFF PASS with ``--release``, 31 passed (the
                              record within 2% on every figure)
``overlay_engine_eco`` (1.3)  SIGNOFF PASS with ``--release``, 31 passed
own checks                    36 passed, none skipped
============================= ==================================================

The release run does not run the two 1.2 configurations, released at
f7e2598, nor the disturbance check of ECO revision 1.2, which reads their
report; the two 1.3 disturbance checks read the release run's reports.
signoff notes that the kit's extra rules were not run, since this is a
release of over 10,000 cells.

6.4 Repeatability of the stage
------------------------------

The stage ran in clone a (``/var/cache/r12/a/main``) at f87c525 and in
clone r13 (``/var/cache/r13/main``) at b8939be, with the same inputs, at
the pinned 4 threads. Both gave the same fingerprint of each 1.3 layout on
all 32 items, and the same change reports (design review, G10). The
fingerprints are committed as ``runs/fingerprints/base_1_3.txt`` and
``eco_1_3.txt``.

6.5 Hand-off and CI
-------------------

``make handoff-metal-eco`` in clone a wrote the views of both 1.3 layouts
and passed the hand-off check (14 views each), and ``make
picture-metal-eco`` there drew the pictures of the README. CI dry runs of b8939be and
e334afd on clean clones with an empty HOME passed 21 of 21 in about 15 and
18 minutes at 8 threads.

7 Not run or not checked
========================

* No antenna violation was planted to try the stage (G7): the stage fails
  on one and has no repair without diodes.
* Register outputs that gain a long branch are held only to the kit's
  limits with a 5% margin, not to 0.5 ns (G6): roi_drop 0.65 ns at slow.
* The stage uses only wholly free clusters (G8), and no south-gap cluster
  was added; that waits for a full-mask release.
* The hand-off views and the pictures of release 1.3 were made in clone a,
  whose 1.3 layouts equal those of clone r13 on every layer, not in r13.
* The ports of base revision 1.3 were not timed under the ECO budgets; the
  sign-off times them under the base budgets.
* DRC density is not checked by signoff's deck run, as in earlier releases.
* The default mutant draw leaves one survivor, the inverted SCE of the
  fitter's tree clock gate, as in every release since 1.0; the scan shift
  check's bad input catches it (doc/verification.rst, section 6).
