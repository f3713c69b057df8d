.. ============================================================================
.. design_review.rst   Findings of the architecture review
.. ============================================================================

==========================
Overlay engine: review log
==========================

1 Findings
==========

The architecture was reviewed against the requirements before design work
began, by working concrete cases through it. The findings are listed below
with the test or run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR1
     - Target N runs with s = 12, W = 12 and N+1 is written to s = 20, W = 8. At full rate N's last row is still in the copies when N+1's first row loads, so one sample per target moves N's last center by 8 pixels or drops pairs 9 to 12
     - medium
     - s and WINDOW are sampled when a target opens and travel with each of its ROIs as a tag to the copy load, the accumulate stage and the fitter
     - bench run ``test=dr1``
   * - DR2
     - If res_tready only reaches a flip-flop, the output register loads its next value whether or not the word was taken, so a one-cycle stall loses or repeats a word
     - high
     - res_tvalid, res_tdata and res_tlast come from flip-flops, and res_tready reaches the enables of a two-entry result slice through one gate, budgeted pin to enable
     - bench run ``test=random +single`` (one-cycle res_tready stalls) and ``test=random``; the res_tready path in the placed timing (+1.8 ns, run record placement)
   * - DR3
     - res_tready falls at target N's first word while the source streams. N+1 and N+2 are fitted with nowhere to go, so the combiner drops a result
     - high
     - an ROI enters the array only with a free slot for its target; two slots keep the full rate, so full pairs stay full and the stall reaches pix_tready
     - bench run ``test=dr3``
   * - DR4
     - The last target's fourth 180 degree ROI is dropped, so no rule closes it and the host waits for ever; a short 0 degree pass is followed by the next target's ROIs, which are dropped as repeats
     - high
     - a dropped ROI counts as received; a pass closes when an ROI repeats, and FLUSH closes the open pass and target
     - bench run ``test=dr4``
   * - DR5
     - cfg_rst_n falls 0.2 ns before the core samples SEARCH_START; the register clears at an untimed instant and the core takes a mix of old and default bits
     - medium
     - every register that the other domain reads is reset synchronously, so it changes only on timed edges (see R1)
     - own check ``make check-dr5`` on the synthesized netlist; bench run ``test=reset``
   * - DR6
     - 550,000 um2 for 31,000 cells leaves 9.7 um2 for each cell after the 4,600 scan flops, so the planned core would be at 57.7% against 52%
     - medium
     - the core is sized bottom up at about 1,970 x 1,410 um and set again from the measured area at RTL freeze
     - ``make check-floorplan`` at every placement in CI, and on the final layout in ``make signoff``; 57.2% on the second pass set the outline at RTL freeze (specification, section 8), and the third pass reads 52.4% (run record third_pass)

The clock tree's insertion delay over this die was estimated at about 2.5 ns
against the limit of 2.7 ns. That is a narrow margin rather than a fault, so
the tree is planned and measured at every corner from its first build.

2 Findings of the second review
===============================

A second review worked further cases through the plan. Each case is listed
below with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The reset synchronizer asserts asynchronously, so it can change a register that the other domain reads inside its setup window: SEARCH_START at 20 with a default of 12 is taken as 28
     - medium
     - both resets are synchronized on assertion and release, every register is reset synchronously, and the minimum length includes the synchronizer's two cycles
     - bench run ``test=reset`` (cfg reset at each cycle of a register transfer); ``make check-dr5``
   * - R2
     - Hold between the domains is signed off as if both clock ports rose together; a cfg_clk 0.2 ns late breaks hold inside the block, where the top cannot see it
     - medium
     - the block allows 0.20 ns of offset between the ports as extra uncertainty between the domains, and the top must hold the offset within it
     - SDC inter-clock uncertainty; the limit stands in the integration notes
   * - R3
     - A target whose eight ROIs are all dropped holds no slot, so it is never emitted and later results are assigned to the wrong targets
     - high
     - a target takes its result slot when its first ROI starts at the pixel port, and pix_tready stays low until a slot is free; such a target is emitted with its flags
     - bench run ``test=framing`` (all-dropped target), ``test=dr3``
   * - R4
     - A FLUSH strobe of one cfg_clk cycle is seen on two core_clk edges and can close two targets
     - medium
     - the core acts on the strobe's rising edge, and the strobe is low for at least one cycle between writes
     - bench run ``test=framing``
   * - R5
     - The owner of an ROI that is half received at FLUSH is undefined, so the pixel port, combiner, model and host can disagree
     - medium
     - an ROI belongs to the pass open when its first beat is taken; FLUSH closes that pass, and the target is emitted once the ROI has been fitted or dropped
     - bench run ``test=framing`` (FLUSH with an ROI half written)

3 Findings of the ECO review
============================

The ECO plan (specification, section 9) was reviewed against the
requirements by working its cases through the third-pass database under the
ECO budgets. Each finding is listed below with its fix and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The result slice sits low in the strip (out_valid near x 1,882, y 499 um), so the route from the north pins is 1,730 to 2,070 um, not 1,300 um; at 0.8 to 1.0 ns per 1,300 um res_tready ends at -0.13 to -0.42 ns at slow against its +1.009 ns
     - high
     - repeaters along the whole route, strong drivers on the long hops, and res_tready's cone sized up (E2); route lengths taken from the database
     - ``make port-slack`` on the ECO layout (res_in at slow and fast), and signoff's timing on the ECO configuration
   * - E2
     - res_tready reaches the slice enables through eight cells (buf_1, nor2b_1, inv_1 at fanout 5 and more), 1.80 ns from pin to D at slow, not through one gate
     - medium
     - section 9.3 states the cone as it is built; the ECO may size up its cells, which the frozen logic allows
     - ``make port-slack`` path report after the ECO
   * - E3
     - The budget table leaves out the 5% derate on the clock paths (reference latency 2.328 ns late against captures at 2.08 to 2.10 ns early), which takes 0.23 to 0.25 ns from each window
     - medium
     - section 9.3 gives the derate and the clock spread beside each window; the measured slacks already include them
     - ``make port-slack`` on the base and the ECO layouts
   * - E4
     - The blockage that keeps the north end of the gap clear is a hard placement blockage, so the legalizer pushes the planned buffers out of it
     - medium
     - the blockage stays and keeps the wires' way free; the buffer nearest each pin is placed in the channel below it
     - check_placement in the ECO script; ``make check-floorplan-eco`` (keep-out and pin order) on the ECO layout
   * - E5
     - The router also moves wires of neighbouring nets and clock trunks, and the frozen clock tree check compares cells and places, not wires; the base's fast hold slack is +0.025 ns
     - medium
     - the ECO layout gets a full sign-off at every corner and mode, and the ECO script reports the nets it routed again
     - signoff's timing on the ECO configuration; the own clock tree check at every corner and mode on the ECO layout
   * - E6
     - 125,574 of the base's 176,870 instances are fill, so a whole remove_fillers and refill reads as 71% disturbed if fill counts
     - medium
     - the count's base excludes fill and decap on both sides (51,319 instances on the release base, 4% is 2,052) and the figure with fill is given beside it
     - ``make check-disturbance`` on the ECO layout and on its bad input
   * - E7
     - New hops of 450 to 600 um that end on buf_1 or nor2b_1 inputs break the antenna ratio of 200 (about 181 um of 0.2 um wire into a buf_1)
     - medium
     - long hops end on strong buffers, and the ECO script runs antenna repair and routing rounds before fill
     - signoff's antenna check on the ECO configuration
   * - E8
     - The frozen pins check excepts res_*, so nothing compares the placed north-edge order with ``eco/north_pins.txt``
     - low
     - the floorplan check compares the placed order with the file for the ECO revision
     - ``make check-floorplan`` with the ECO setting, and a bad case with two pins swapped
   * - E9
     - Section 9.2 says every other cell is locked and also that shifted neighbours count as moved, and it leaves out the 35 port buffers at the east pins (buf_1), which can't drive the new route
     - low
     - neighbours are locked; the port buffers stay and drive the first repeater of their chain, within 300 um, and the ECO's read finds no pin within 5% of a slew or capacitance limit
     - signoff's frozen figures and ``make check-disturbance``
   * - E10
     - Section 4.2 gives a central gap of about 400 um and a strip of about 835 um; the floorplan has 502.24 um (800.32 to 1,302.56) and 906.64 um (298.90 to 1,205.54)
     - low
     - section 4.2 gives the floorplan's values
     - ``make check-floorplan`` on the placed database

4 Findings of the release 1.1 review
====================================

The release 1.1 plan (specification, section 10) was read beside the
requirements, the RTL change, the constraints, the sign-off configurations
and the own checks. Scratch scripts queried the released base and ECO
databases of release 1.0 for cell places, free sites, clock and reset nets
and their loads, and the scan chains, and timed both layouts at slow and
fast (func, and shift on the base) with their extracted parasitics. Each
finding is listed below with its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The start is not rebuilt as the released layout. The released netlist holds 14,789 ``src`` attributes that name the checkout's path (``/var/cache/clean8/main/rtl``), so synthesis of ``build/start_rtl`` writes a different netlist and every stage from the floorplan on runs again. Detailed routing and repair are also keyed on ``flow/detail_route.tcl``, ``flow/repair_route.tcl`` and ``flow/electrical.tcl``, which no longer match release 1.0 in the working tree, so the start is a new route and the DEF fingerprint of ``make check-start`` fails or the ECO is measured against a layout that was never delivered
     - high
     - the start is rebuilt by the flow, whose stages are keyed on their inputs' content, and ``make check-start`` compares it with a fingerprint of the released base (netlist without src paths, rows, cells, pins, power grid and signal wires). Two clean builds on one machine agree in every part but the signal wires of 7 of 51,368 nets (stage 5_2's detailed routing, runs/repeatability), so the wires are reported and not failed
     - ``make check-start`` in ``make signoff`` on a clean clone (runs/functional_eco), and the stage-by-stage comparison of two clean builds (runs/repeatability)
   * - F2
     - The new nor2b loads the res_tready net, which the ECO has left with +0.309 ns at slow (scratch timing, +0.407 ns in the ECO record). The port buffer (input14945, sg13g2_buf_1 at x 2,060, y 714 um) drives only _70090_, a nor2b_1 that already forms out_valid & ~res_tready. The planned gate at x 1,882, y 499 um adds about 390 um of wire, roughly 80 fF on a buf_1 that now drives 8 fF at about 6.7 ps/fF, so res_tready to out_word[6] loses about 0.5 ns and fails. That wire also ends on a nor2b_1 input, longer than the 181 um antenna case of E7. In the ECO revision the bit then reaches the port buffer at 6.79 ns and still has to travel 1,060 um west to the new register
     - high
     - the set term comes from a nor2b of its own on the res_tready port's net (driven by the top, or by the ECO's last buf_16), so the port's buf_1 and the slice's nor2b_1 gain no load, and the register sits beside them; the clear term and the STATUS read travel the long way instead, each launched by a register. Trials gave the ECO revision's res_tready +0.051 ns with the register 1,300 um west, and +0.111 and +0.163 ns with the slice's nor2b_1 tapped directly and through a buffer
     - the ECO revision's port slack (eco/report.tcl) and signoff's timing and antenna checks on both revisions of release 1.1
   * - F3
     - The scan shift check fails when the ``core_clk`` chains differ by more than one flop. Chains 0 to 3 hold 844 flops and chains 4 to 6 hold 843, so chain 0 at 845 gives "core_clk chains run from 843 to 845 flops"
     - high
     - the register joins a chain of 843 at the link that adds the least wire (chain 4, between u_fitter.remainder[7] and [8], 307 um from the slice), so the chains stay within one flop
     - ``make check-scan-shift`` and ``make check-floorplan`` on base revision 1.1
   * - F4
     - The 34 spare sg13g2_sdfrbpq_1 break the scan and structure checks. The scan shift check counts every SCD in the netlist (6,041 against 6,007 chained), the floorplan check finds 34 flops with SCE not driven from scan_en and "6007 of 6041 flip-flops on a chain", and a register clocked by a tie cell has no clock for signoff's constrained check. With every input tied low, each spare gate's output is constant (nand2, nor2 and inv at 1, and2, or2, mux2 and buf_4 at 0), which the structure check flags unless it is listed
     - high
     - the own scan shift, floorplan and clock tree checks count ``spare_*`` registers with tied SCE and CLK apart and say so; signoff's structure and constrained checks pass with the spares as built (no listing needed), and its frozen clock tree check excepts ``spare_*_flop`` with the reason
     - signoff's structure, constrained and frozen checks and the own checks on base revision 1.1
   * - F5
     - The STATUS read path gains a short core_clk to cfg_clk path with 0.25 ns of hold uncertainty. At fast, the D input of csr_rdata[3] already has +0.078 ns (from drops[3] through four gates, 0.34 ns from clock to D), and the worst such path has +0.040 ns (csr_rdata[18]). The new path through and2 and or2 is about 0.05 ns shorter, which leaves about +0.03 ns, and the plan has no hold step while the resizer can't repair a database read back from disk
     - medium
     - the functional ECO reads setup and hold of the new paths on the extracted route (register D and SCD, csr_rdata[3] D) and stops on a miss; the old input of csr_rdata[3] takes the a21o's OR pin
     - signoff's hold at fast, func and shift, on both revisions, and the ECO's own read (runs/functional_eco)
   * - F6
     - ``signoff/overlay_engine_eco.toml`` still reads ``build/flow/6_final.odb`` as its frozen start and the synthesized netlist of ``build/flow`` as files.synth, and ``eco/eco.mk`` starts the ECO from ``build/flow/6_final.odb``. Under the plan these are the start (release 1.0 RTL), so the ECO revision would run on the old layout, and its equivalence check fails on status_backpressure and csr_rdata[3]. The plan names no folder for base revision 1.1
     - medium
     - base revision 1.1 is built in ``build/functional_eco``; ``eco/eco.mk``, the ECO configuration's [frozen] start and both configurations' files.synth (``make synth-release``) point to it
     - ``make -n eco`` and signoff's frozen and equiv on the ECO configuration
   * - F7
     - "The leaf nearest the register with at most six sinks" counts any clock net. Near x 1,080, y 240 um it picks clknet_4_0_0_core_clk_regs (2 sinks, 18 um) or clknet_5_0_0_core_clk_regs (6 sinks, 56 um), trunk nets that drive leaf buffers and arrive 0.15 ns earlier (2.184 against 2.331 ns at slow). The router also reroutes a net that gains a pin from its guides, and the release 1.0 ECO rerouted 9 clock nets, so the rule that the leaf keeps every wire can fail ``make check-clock-wires`` with nothing planned in its place
     - medium
     - the leaf is a ``clknet_leaf_*_core_clk_regs`` net with at most six sinks; every other clock net is held as special wires through each route, and the leaf's old shapes are kept while only its branch to the new pin is routed (eco/clock_wires.tcl)
     - ``make check-clock-wires`` (start against base 1.1: one net grown, its start shapes kept) and the own clock tree check at every corner and mode
   * - F8
     - The reset term has no fanout rule and its polarity is not given. Beside the status registers the synchronous core reset is active high (net23774 from place23778, sg13g2_buf_1, 7 loads), and the clear term beside it (net23757) already has 8. A leaf at 8 goes to 9, over the fanout limit of 8, and an and2 on an active-high leaf inverts the reset
     - medium
     - the reset is taken from a net of the reset network with at most seven loads, found by following the synchronizer's output through gates whose Liberty function passes it with test_mode low, and the gate follows the net's polarity (nor2b or nor4 on an active-high net)
     - signoff's equiv and electrical checks, and the four-state reset simulation of the 1.1 netlist
   * - F9
     - Every register of the netlist has its own sg13g2_tiehi on RESET_B (status_stray's is at x 1,128, y 246 um), which the list of new cells leaves out, so RESET_B is left open. A spare cluster has 19 inputs, not 18, because the register has five (D, SCD, SCE, RESET_B, CLK)
     - low
     - the register has its own sg13g2_tiehi, and a cluster's 19 inputs are tied by three tielo cells of at most eight loads each
     - signoff's structure check on base revision 1.1
   * - F10
     - 35 of the 214 ECO cells of release 1.0 lie in the gap north of the strip below the keep-out (x 864 to 1,027 um, y 1,346 to 1,349 um). A spare cluster there makes the unchanged ECO place those repeaters elsewhere, and the res_* slack (+0.407 and +0.424 ns) is no longer that of section 9
     - low
     - the north cluster sits in the east half of the gap north of the strip, clear of the result bus's route
     - the ECO revision's touched count and port slack on base revision 1.1
   * - F11
     - The frozen exceptions are described but not named, and signoff matches them by the names that a failure prints, so a guessed name that matches nothing fails. The spares are counted apart from the disturbance, although the requirement counts every instance added (408 spare instances and about 20 of the change stay under 513)
     - low
     - the frozen exceptions are the names that a frozen run on a trial printed (``u_combiner.status_backpressure$_SDFF_PN0_``, ``spare_*_flop``); the fill taken out is no part of signoff's placement check and is given in the ECO's report. The disturbance check gives the count without spares, as the release 1.1 change asks, and the spares beside it
     - signoff's frozen check on base revision 1.1, and ``make check-disturbance-base``

5 Findings of the release 1.3 review
====================================

The metal-only change of section 11.3 of the specification was read beside
the requirements, the RTL change, the stage (``metal_eco/``, with
``eco/common.tcl`` and ``eco/clock_wires.tcl``), the make rules and the
sign-off configurations of release 1.3. Scratch scripts evaluated the 16
DROPS next states from the prototype's final netlists with the kit's cell
functions over all 2^19 values of the count, roi_drop, clear_strobe and
clear_seen (equal to the 1.3 RTL on both revisions, and 0 under core
reset), timed the prototype's base layout at slow with its extracted
wires, and compared pins and wires of the changed nets with the start. No
finding concerns the function. Each finding is listed below with its fix
and the run that covers it; the covering runs, made on the layouts of
release 1.2, are listed in section 5.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The worst new path (+0.404 ns at slow, +0.401 ns in the ECO revision) runs from clear_strobe (cfg_clk) through the hub's nor2 and mux2 into the carry root and along all 15 carry stages to drops[15]. The carry root (``_70275_``) already ANDs ~clear_edge, so only the bit 0 sum pin needs the clear term
     - medium
     - the carry root's pin takes roi_drop & ~&drops and only the bit 0 sum pin the term with clear_edge, 18 gates in all; the stage's own state check covers both nets. The same wiring gives the 1.3 next state on all 2^19 states of both prototype netlists, and the new worst path is estimated at about +1.0 ns
     - the stage on both 1.2 layouts, its path report, and signoff's equiv against the 1.3 synthesis
   * - G2
     - ``make signoff`` neither builds release 1.3 nor runs its two configurations, and the own scan shift, clock wire, clock tree, floorplan and TopMetal2 checks never see a 1.3 layout, although they are the only checks of shift mode and of clock wires
     - high
     - once the 1.2 layouts are released, ``make signoff`` gains ``.WAIT metal-eco``, and ``scripts/signoff_all.sh`` runs both 1.3 configurations and the own checks on ``build/metal_eco/base`` and ``eco``, the clock wires against each 1.2 start with no grown net
     - ``make -n signoff`` and a clean-clone ``make signoff`` with four configurations passing
   * - G3
     - Both 1.3 configurations freeze against the 1.2 layouts as ``make`` rebuilds them. A rebuild that differs from the released 1.2 in one Metal5 wire would pass, while the new Metal1 to Metal4 masks no longer fit the reused ones
     - high
     - the stage and the 1.3 sign-off first hold both starts to the committed 1.2 fingerprints (``make check-fingerprint``) and fail on any difference
     - ``make check-fingerprint`` on both starts, and ``check-fingerprint-bad``
   * - G4
     - The ECO routes signals on Metal2 to Metal5, its router rips up neighbours, and a jumper lifts Metal4 to Metal5, while both 1.3 configurations freeze Via4 and Metal5. The stage checks no layer, so such a change is first seen by signoff. Section 11.3.4 speaks of a possible fifth metal mask, against the frozen layers list
     - medium
     - the metal ECO and its antenna rounds route on Metal2 to Metal4, and the stage compares every net's shapes on Via4 and above with the start and fails on a difference; the sentence on a fifth mask goes
     - the stage's layer report and signoff's frozen layer items on both revisions
   * - G5
     - The stage reports 32 nets routed again, its route log 41 and signoff 46: ``_32599_`` and the eight tie nets are missing from its list, and the five neighbours that the router moved appear in no report, while fast hold is +0.016 ns in the flow's read
     - medium
     - the changed set is taken from every net's wires compared with the start, and the nets that the router moved on its own are reported apart and bounded
     - the stage's count equal to signoff's nets_rerouted on both revisions
   * - G6
     - x1 spare gates drive wires longer than the 300 um repeater distance of section 10.3 (spare_12_mux2_out 633 um from a mux2_1, 0.783 ns slew at spare_4_nor2/Y at slow), the stage fails only within 5% of the 2.507 ns limit, and each used cluster's buf_4 stays free
     - medium
     - new nets are held to a stated slew (0.5 ns at slow) and length, with the clusters' buf_4 on the longest ones
     - the stage's report of slew and length for every new net
   * - G7
     - The no-diode antenna repair is unproven (no jumper was inserted in the trial), a jumper on Metal4 goes to Metal5, more rounds make more routes in one session, no round re-times, and the fallback of a spare buffer near the sink is impossible since spares do not move. The kit's ratio allows about 240 um of gate-side metal on an x1 input, and new nets run to 633 um
     - medium
     - each new net's gate-side length per layer is bounded from the LEF ratios when the clusters are chosen; a violation gets one route a session on Metal2 to Metal4, then extraction and timing again
     - a planted violation on a copy, committed under tests/cases, that the stage clears with Via4 and above unchanged
   * - G8
     - Cluster 32 is the only cluster south of the lane strip, and 1.3 uses all its two-input gates and those of clusters 4 and 3. The stage treats a partly used cluster as unusable, so a later change near the register port or the combiner would reach clusters 501 and 657 um away. The plan gives no inventory after 1.3
     - low
     - the spare table of section 10.6 gains one or two clusters in the south gap at the next full-mask release, the stage takes a cluster's free gates one by one, and section 11.3.2 gets the inventory left after 1.3
     - the own floorplan check's spare count on the next full-mask layout, and the inventory read from the 1.3 databases
   * - G9
     - ``rtl/`` holds the 1.3 RTL, and the 1.1 RTL of the frozen design is made by taking ``metal_eco/drops_saturation.patch`` back out of a copy, the reverse of a patch applied forward to a copy of the frozen RTL
     - low
     - kept as the reverse, which the release 1.3 change request allows (as release 1.1 did it): ``make base-rtl`` writes the 1.1 copy and holds it to ``metal_eco/base_rtl.sha256``, and ``check-base-rtl-bad`` fails a patch that brings back another RTL
     - ``make base-rtl`` and ``check-base-rtl-bad`` in CI
   * - G10
     - The prototype ran at 4 threads from starts outside ``build/``, the stage's stamps hash neither the SDC, the Liberty files nor the thread count, its finishing session may route several times, and no two builds of the metal ECO were compared
     - medium
     - the SDC and Liberty files join the stage's inputs and the thread count its stamp, the finishing session routes once a session, and two builds at different paths are compared by fingerprint
     - two builds of ``make metal-eco`` with equal fingerprints on both revisions

5.1 Covering runs of release 1.3
--------------------------------

The stage was changed at f87c525 for findings G1 and G3 to G10 and run on
both layouts of release 1.2 (runs/release_1_3). Each finding's state is
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 64 12

   * - Item
     - Run and result
     - State
   * - G1
     - The carry pin ``_70247_/C`` takes roi_drop & ~&drops and only the bit 0 sum pin the clear term (specification, section 11.3.1). The stage's next-state check moves a pin only where none of 2,752 cases changes. Base revision: the path through the clear term +3.111 ns and the carry path +0.989 ns at slow, against -0.366 ns in the trial; 23 gates and 3 buffers, not 18 gates, since release 1.2 has no inverted bit. signoff's equiv against the 1.3 synthesis passed on both revisions (76 outputs, 6,007 registers) in the clean-clone sign-off
     - closed
   * - G2
     - ``make signoff`` holds ``.WAIT metal-eco``, and ``scripts/signoff_all.sh`` runs the four configurations and the own checks on both 1.3 layouts; ``make -n signoff`` lists the stage. ``make signoff`` on clean clone r13 gave SIGNOFF PASS on all four configurations and every own check passing on the four layouts, and ``make release`` SIGNOFF PASS with ``--release`` on both 1.3 configurations (runs/release_1_3, section 6)
     - closed
   * - G3
     - ``make metal-eco`` starts with ``make check-fingerprint`` on each start against its committed 1.2 fingerprint; it passed on both starts, and ``check-fingerprint-bad`` shows the check failing on a moved wire
     - closed
   * - G4
     - The route keeps to Metal2 to Metal4: layer range, stray guides lowered (9 guides of 3 nets), 824 and 856 nets with upper-layer wires or guides held. The fingerprint check of each result against its 1.2 layout with only Metal1 to Metal4 and Via1 to Via3 allowed passed, and Via4 and above kept every shape. The sentence on a fifth mask is gone
     - closed
   * - G5
     - ``metal_eco/metal_changes.py`` takes the changed nets from the fingerprint listings of start and result: 64 nets on each revision, 56 whose pins changed and 8 that the router redrew on its own, named. ``check-metal-changes-bad`` shows it failing on a Metal5 net and on a moved instance. The count equals signoff's nets_rerouted (64) on both revisions
     - closed
   * - G6
     - A far cluster more than 300 um from the hub drives its output through its buf_4, and the stage fails where a spare cell's output is above 0.5 ns of slew at slow: 0.18 ns at worst (0.77 ns without the buffers). Register outputs with long branches are held only to the kit's limits with a 5% margin (roi_drop 0.65 ns, drops[9] 0.58 ns)
     - closed for spare outputs; register outputs open
   * - G7
     - The finishing session routes nothing, and an antenna violation fails the stage; both revisions had none. No repair without diodes exists, and no planted violation was run
     - open
   * - G8
     - The stage writes the spare inventory of each revision (specification, section 11.3.2). It still takes only wholly free clusters, and no cluster was added to the south gap
     - inventory closed; selection by gate open
   * - G9
     - kept as the reverse patch, with ``check-base-rtl-bad`` in CI, until release 2.0, which builds from ``rtl/``; both left ``make signoff`` and CI there, and stay buildable at the commit of release 1.3
     - closed
   * - G10
     - The stage's thread count is pinned to 4 in ``metal_eco/metal_eco.mk``, which is one of its inputs with the SDC and the Liberty files, and the finishing session routes nothing. Two builds, in clone a and clean clone r13 at paths of different length, gave equal fingerprints of both 1.3 layouts on all 32 items (runs/release_1_3, section 6.4)
     - closed

6 Findings of the release 2.0 review
====================================

The plan for the 150 MHz grade was read beside the requirements, both sets
of locked limits, the constraints and the run records, with the reports of
a clean rebuild at 7.30 ns. Its findings were taken into the plan before
the work began, and each is listed below with its fix and the run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The go or no-go reading was taken at placement with ideal clocks. The read_start family read +0.42 ns there, +0.09 ns after the tree (its launching leaf 0.27 ns after the capturing one) and +0.156 ns at sign-off, so a gate of -0.33 ns at placement would start routes at about -0.6 ns
     - high
     - the trial and every idea are read after the tree, with propagated clocks and the func and shift constraints of both grades (``make report-modes REPORT_STAGE=4_cts``), and detailed routing starts only within about 0.05 ns of zero there
     - the trial and the reading of each build after the tree (runs/release_2_0)
   * - S2
     - read_start loads once an ROI, which invites a multicycle path to the copies, but an assertion is checked only in the bench's twelve runs and is not carried into the netlists
     - high
     - a multicycle or false path inside one clock is kept only with a formal proof on the 2.0 RTL of its condition, named in its SDC comment
     - the signed-off SDC of both grades has none (specification, section 12.5)
   * - S3
     - After the tree, scan_en to the clock gates' test pins (u_fitter.u_tree_gate +0.026 ns, u_bank0.u_data_gate +0.043 ns) and test_mode through the reset select lead the flow's report. At 6.667 ns the scan_en paths miss by about 0.3 ns, though func and shift both fix these pins by case analysis
     - medium
     - the flow's constraints make test_mode a false path and give scan_en a multicycle setup of 40 ns with its hold kept, each with its reason (specification, section 12.2)
     - the flow's reports of both builds, in which no test pin leads
   * - S4
     - The ECO's bus has cost the read_start family 30 to 47 ps, its sizing step (paths within 0.15 ns, at most 100) never had work in a release, and res_tready falls from +0.335 to about +0.01 ns at 3.34 ns
     - medium
     - the ECO runs on the first routed base 2.0 before the release builds, it stops when more base paths lie within its margin than it sizes, and res_tready is mended beside res_tvalid
     - the ECO on the first routed base, ``check-eco-sizing-bad``, and ``make port-slack-grades``
   * - S5
     - One stage at two NUM_CORES values passes for a stage that never depended on the thread count, and a stage left unpinned goes unseen
     - medium
     - every openroad stage runs at FLOW_THREADS, held in the stamps, and the two clean builds of the release commit run at NUM_CORES of 8 and 12 at paths of different length, compared on every layer
     - the two clean builds and ``make check-fingerprint`` (runs/release_2_0)

6.1 Findings of the review of the 2.0 plan
------------------------------------------

Section 12 of the specification was then read with the RTL changes against
release 1.3, the constraints, the sign-off configurations, the ECO and the
trial's reports. The reading simulated both RTLs side by side under the
bench's twelve runs (about 940,000 core cycles, no output apart, from a
start of zeros), ran the four-state reset check on the 2.0 RTL, and timed a
copy of the first build after its tree. Each finding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - The first alignment fix took only the subtraction off the copy path. After the tree read_offset[0] to u_feeder.g_group[0].g_pixel[2].above[3] kept +0.103 ns, 2.57 ns of it in the select's fan-out (an x1 register, an inv_1 of fanout 8 and seven buffers)
     - high
     - a keep copy of read_start for each 16-byte slice of the row, from which a shift of one stage per offset bit takes its selects; per-group shifters cost 11,000 cells and were dropped
     - the build after the tree, and setup in both 150 MHz configurations
   * - T2
     - res_tvalid would miss by about 0.08 ns and res_tready keep about +0.01 ns at 3.34 ns, while the ECO repairs only the worst path of a port group below zero and freezes the x1 out_valid register
     - high
     - every result port is repaired below a margin, and the weak register on a result output gets a strong buffer on the port's branch
     - the ECO run and ``make port-slack-grades`` at both grades
   * - T3
     - The committed ``eco/eco.mk`` still repaired at 137 MHz and ran at NUM_CORES threads
     - medium
     - the ECO works against ``eco/constraints/func_150.sdc`` at FLOW_THREADS and reports both grades' modes
     - ``make eco`` with ``eco_timing_func_150.rpt`` written
   * - T4
     - The equivalence to release 1.3 rested on nothing committed, and the bench compares res_tdata only while res_tvalid is high
     - medium
     - ``make prove-rtl`` proves the 2.0 RTL against the 1.3 RTL with every output compared in every cycle
     - ``make prove-rtl`` and ``prove-rtl-bad``
   * - T5
     - The read path of five cycles had no check, although the feeder's alignment changed
     - low
     - ``scripts/check_read_path.tcl`` walks the register stages from every A_DOUT bit to the accumulators on a netlist, with a bad copy that adds a stage
     - ``make check-read-path`` in CI and on both final netlists, ``check-read-path-bad``
   * - T6
     - The plan said that scan_en starts paths in shift, but shift holds it at 1 by case analysis, so no signed-off mode times scan_en to the scan enable and clock gate test pins
     - low
     - the plan says so, and only the flow times these paths
     - none; listed as a weakness
   * - T7
     - The fixes' cost was given against the whole area, SRAMs included, so 0.18% stood for 0.40% of the logic
     - low
     - the cost is given by unit against the logic area
     - runs/release_2_0, section 3

6.2 Covering runs of release 2.0
--------------------------------

The findings' states after the clean builds of 0cfe933 (runs/release_2_0,
sections 6 and 7) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 64 12

   * - Item
     - Covering run
     - State
   * - S1
     - The trial and builds 1 to 3 and clone a were read after the tree in func_150; clone a read +0.002 ns there and routed to +0.241 ns in the flow's read and +0.103 ns at sign-off
     - closed
   * - S2
     - The signed-off SDC of both grades has no multicycle or false path inside a clock
     - closed
   * - S3
     - No test pin leads the flow's reports of builds 1 to 3 or of clone a; the flow's multicycle and false path carry their reasons in ``constraints/overlay_engine.sdc``
     - closed
   * - S4
     - The ECO's mends and its sizing limit were tried on the 1.2 layout at 150 MHz before the release builds, not on a routed 2.0 base. On clone a it sized 10 endpoints within its margin, touched 0.60%, and left res_tvalid at +0.784 ns and res_tready at +0.269 ns under 3.34 ns; ``check-eco-sizing-bad`` passed in the same run
     - closed, but tried on the 1.2 layout only before the release builds
   * - S5
     - Clones a (NUM_CORES 8) and b (NUM_CORES 12, a path 50 characters longer) gave byte-equal final DEF files and equal fingerprints of both revisions
     - closed
   * - T1
     - The family read +0.103 ns at sign-off at 150 MHz in clone a (slice start register to the copies, an x1 register into six loads), against +0.104 ns with one offset register in build 1; the fan-out left the path, but the x1 register and the per-slice subtraction took the gain
     - open: no gain at sign-off
   * - T2
     - Clone a's ECO: every result port above +0.26 ns under 3.34 ns at slow
     - closed
   * - T3
     - The ECO ran at func_150 and 8 threads in both clones, and wrote ``eco_timing_func_150.rpt``
     - closed
   * - T4
     - ``make prove-rtl`` passed in 96 s with the allowed INPUT_EMPTY difference, and in 97 s in the CI dry run of 7bb4f56; ``prove-rtl-bad`` and ``prove-rtl-input-empty-bad`` failed on their counterexamples
     - closed
   * - T5
     - ``check-read-path`` passed on both final netlists of clone a, and ``check-read-path-bad`` failed its bad copy
     - closed
   * - T6
     - none
     - open
   * - T7
     - Cost by unit in runs/release_2_0, section 3
     - closed
