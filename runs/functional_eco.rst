.. ============================================================================
.. functional_eco.rst   Release 1.1: functional ECO and ECO revision
.. ============================================================================

=====================================================
Run: release 1.1 from a clean clone
=====================================================

1 Change
========

STATUS bit 3, BACKPRESSURE, goes into the routed base of release 1.0 by a
scripted functional ECO (``make functional-eco``), which also places 34
clusters of spare cells. Base revision 1.1 is its result, and the ECO
revision of release 1.1 is the result-stream ECO of release 1.0 run on it
(``make eco``). The plan is in the specification, section 10, and its
review in the review log, section 4.

2 Run
=====

``make signoff NUM_CORES=8`` ran on a clone of commit 5bc1bb3 with an empty
build folder, an empty HOME and the environment cleared (``env -i``). It
rebuilt the start from the committed files: ``make start-rtl`` took the RTL
change back out of ``rtl/`` and the 1.0 hashes matched, and the base flow
ran from synthesis to GDS. The functional ECO of that commit left
res_tvalid and res_tready short of their release 1.0 slack in trials, so
the run was stopped there and three commits changed the functional ECO and
the ECO (22ed43a, 7da0bcf, e99a26e; section 4). ``make signoff NUM_CORES=8``
in the same clone at e99a26e kept the start's 13 stages, whose inputs were
unchanged by content, and ran the functional ECO, the ECO, both sign-off
configurations and every own check: the ECO revision passed, and base
revision 1.1 failed one item of the electrical check (section 4, trial 9).
After commit 4078fbd the same command in the same clone ran the functional
ECO, the ECO and the whole sign-off again, and its figures are the ones
below.

3 Results
=========

3.1 Start
---------

The start holds the same synthesized netlist, rows, pins and power grid as
the base of release 1.0 (``make check-start``), but not the same cells and
wires: 51,343 instances without fill against 51,319. The stages agree
through global routing, and the detailed route that follows the first
strong-driver repair differs between builds (runs/repeatability). Its
figures against release 1.0's (runs/closure), from ``signoff run --only
timing`` on the start and the own clock tree check:

============================== ================== ==================
Figure                         Start of 1.1       Base of 1.0
============================== ================== ==================
instances without fill         51,343             51,319
setup func slow / typ / fast   +0.090 / +2.224 /  +0.100 / +2.231 /
                               +2.699 ns          +2.703 ns
setup shift slow               +4.007 ns          +3.990 ns
hold, worst (fast)             +0.038 ns          +0.041 ns
insertion, skew (slow)         2.653, 0.555 ns    2.654, 0.555 ns
============================== ================== ==================

``make check-start`` fails on the cells, as it must, and the release
lists it as not met.

3.2 Cells added
---------------

The functional ECO's report (``build/functional_eco/reports/eco_changes.rpt``)
lists the cells below.

============================== ========= ==============================================
Cell                           Count     Use
============================== ========= ==============================================
sg13g2_sdfrbpq_1               1         ``u_combiner.status_backpressure$_SDFF_PN0_``
sg13g2_tiehi                   1         its RESET_B
sg13g2_nor2b_1                 3         set term, reset gate, read take
sg13g2_nand2b_1                1         clear term
sg13g2_a21o_1                  2         next state, read data OR
sg13g2_nor4_1, sg13g2_and3_1   2, 2      STATUS address decode
sg13g2_buf_4                   14        repeaters, input buffers and the port buffer
sg13g2_antennanp               5         antenna repair
spare cells                    408       34 clusters (section 10.6 of the
                                         specification)
============================== ========= ==============================================

The 31 cells of the change are 0.06% of the start's 51,343 instances
without fill, and the 408 spare cells 0.79%. 661 fill cells of the start
were taken out where new cells stand and 559 new ones fill the rest of
their sites; the other 124,876 keep their names and places. No start cell
moved or changed. The register went into chain 4 after
``u_fitter.remainder[7]`` (307 um of scan wire added), and its clock pin onto
``clknet_leaf_84_core_clk_regs``, which had 5 sinks. The result-stream ECO
added 214 buffers and resized 9 cells of the one base path within 0.15 ns of
its limit (an inv_1, four buf_1, three nand2_1 and an a21oi_1), 223
instances or 0.43% of base revision 1.1's 51,782 without fill.

3.3 Sign-off
------------

``make signoff`` at 4078fbd: ``SIGNOFF PASS overlay_engine: 30 passed``
and ``SIGNOFF PASS overlay_engine_eco: 30 passed`` (not applicable:
rebuilt, levels, faults, and record, which this run wrote to
runs/signoff.csv), and ``signoff_all: failed: start``, every other own check
passing on both layouts. Figures from each configuration's report.json:

=============================== ====================== ======================
Figure                          Base revision 1.1      ECO revision 1.1
=============================== ====================== ======================
setup func, slow / typ / fast   +0.079 / +2.224 /      +0.178 / +1.334 /
                                +2.699 ns              +1.697 ns
setup shift, slow / typ / fast  +4.003 / +5.326 /      +4.003 / +5.326 /
                                +6.073 ns              +6.073 ns
TNS, every mode and corner      0                      0
hold, slow / typ / fast         +0.193 / +0.116 /      +0.171 / +0.103 /
                                +0.038 ns              +0.031 ns
DRC (kit deck)                  0                      0
LVS                             pass, 177,217          pass, 177,214
                                instances, 51,992 nets instances, 52,206 nets
antenna, router violations      0, 0                   0, 0
static IR drop, worst rail      0.108% (1.29 mV)       0.108% (1.29 mV)
utilization (own check)         52.6%                  52.7%
power, sustained workload       56.75 mW               56.81 mW
equivalence                     76 outputs, 6,007      76 outputs, 6,007
                                registers, proved      registers, proved
frozen (against)                start                  base revision 1.1
frozen figures                  434 added (the change  214 added, 9 resized,
                                without its 5 diodes,  3 moved, 0 removed,
                                and 408 spares), 0     339 nets rerouted
                                removed, resized or
                                moved; 329 nets
                                rerouted
disturbance (own check)         26, 0.05% of 51,343    226, 0.44% of 51,781
                                (limit 1%), spares     (limit 4%)
                                apart
=============================== ====================== ======================

The frozen table of base revision 1.1 keeps the ports, the clock tree, the
outline, the pins and the placement, with the new register and the spare
registers excepted from the clock tree; the ECO revision's keeps the logic,
the clock tree, the outline and the pins, with res_* excepted. The scan
shift simulation passed on both netlists (8 chains, 6,007 flops: 844 x 5,
843 x 2 and 101).

3.4 Port slack
--------------

Worst slack under the ECO budgets (4.75 and 3.65 ns), slow corner, setup,
before the move (base revision, ``make port-slack``) and after it (ECO
revision, ``eco/report.tcl``):

================= ============= ============= ============= =============
Group             Base 1.0      ECO 1.0       Base 1.1      ECO 1.1
================= ============= ============= ============= =============
pixel in          +0.682        +0.679        +0.686        +0.688
pix_tready        +1.394        +1.397        +1.390        +1.387
res_tready        +1.019        +0.407        +0.962        +0.358
result out        +2.184        +0.424        +2.095        +0.359
================= ============= ============= ============= =============

res_tready's worst path still ends at ``out_word[6]``, 49 ps short of its
release 1.0 slack: the set term's buffer is one more input on the net of
the ECO's last buf_16. The result outputs lost 65 ps (res_tvalid). The
trials traced most of a larger loss to the set gate's inputs (section 4,
trials 7 and the out_valid buffer of e99a26e); the rest was not traced.

3.5 Clock tree
--------------

Own clock tree check, slow corner, both modes, every register and SRAM
clock pin; clock-wire check against the layout each ECO started from.

========== ====== ========== ========= ====== ==================================
Layout     Sinks  Insertion  Earliest  Skew   Clock wires
========== ====== ========== ========= ====== ==================================
start      6,014  2.653 ns   2.098 ns  0.555  (start)
base 1.1   6,015  2.654 ns   2.099 ns  0.555  1,944 nets, 1 grown by 8 shapes,
                                              its 26 start shapes kept
ECO 1.1    6,015  2.675 ns   2.120 ns  0.555  1,944 nets unchanged
========== ====== ========== ========= ====== ==================================

The 34 spare registers, whose clock pins are tied low, are left out of the
sinks. Both ECOs left every clock wire in place, yet the ECO revision's
insertion rose by 21 ps over its base: the bus's new wires couple to the
clock nets beside them. In release 1.0 the ECO moved 9 clock nets and
insertion rose from 2.654 to 2.674 ns, most of it from the same coupling
(runs/eco_clock_wires).

4 What failed on the way
========================

The stage was brought up in trials on the base of release 1.0 (4 to 6
threads, scratch build folders). Each row gives what a trial showed and
what the next one changed.

===== ================================================================ ==================================================
Trial Seen                                                             Change
===== ================================================================ ==================================================
1     new nets named like new instances (``bp_rd_low``): OpenSTA read  ``new_net`` refuses a name that an instance has
      their SPEF nodes as instance pins (STA-1652), so the read of
      the route was wrong
2     filler_placement takes kept fill for free sites and overlapped   the taken-out fill's sites are filled by the script
      it (DPL-0033)
3     antenna diodes of the route stood on kept fill (DPL-0033)        new cells are listed again after the antenna rounds
4     setup slow +0.059 ns (start +0.100): the 1,300 um set-term       the register moves beside the slice; the clear term
      wire through the strip loaded the feeder's read_start net; in    and the STATUS read travel instead
      the ECO revision res_tready to the register had +0.051 ns
5     with the clock wires held: repair_antennas after the route       antenna rounds, fill and views in a second session
      stopped with SIGSEGV in updateDirtyPAData                        (functional_eco_finish.tcl)
6     own clock tree, floorplan and scan checks counted the 34 spare   the checks count ``spare_*`` registers with tied
      registers as unclocked and unchained                             clock and scan enable apart
7     the slice's nor2b_1, tapped for the set term, went from 0.020    the set term gets a nor2b of its own on the
      to 0.038 pF and res_tready lost 0.32 ns in the ECO revision      res_tready port's net
      (0.29 ns through a buffer)
8     ECO revision: the bus's wires took 45 ps from the worst path     the ECO sizes the weak cells of every base path
      (read_start[0] to the feeder), leaving +0.044 ns                 within 0.15 ns of its limit before the route
9     run at e99a26e: signoff's electrical check of base 1.1 failed    the set gate takes the port's net through a
      port_buffers, the new nor2b met res_tready with no buffer        buffer of its own (4078fbd)
      between (29 passed, 1 failed); the ECO revision passed (30)
===== ================================================================ ==================================================


5 What was not checked
======================

- The start is not the released base bit for bit (section 3.1,
  runs/repeatability).
- The clock-wire hold was run for one detailed route a session; the
  functional ECO's antenna round runs in a second session for that reason,
  and the result-stream ECO's repair rounds, which this run did not need,
  are untested with the hold.
- The loss of the result outputs (section 3.4) was traced only in part.
- No own bad input shows a wrongly wired spare register being caught by
  the scan, floorplan or clock tree checks.
