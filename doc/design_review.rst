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
