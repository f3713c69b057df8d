.. ============================================================================
.. verification.rst   Test plan of the top-level testbench
.. ============================================================================

=========================
Overlay engine: test plan
=========================

1 Testbench
===========

The testbench ``overlay_engine_tb`` instantiates the engine once as ``dut``
with its default parameters and drives it only at its ports. It is built by
Verilator with ``--binary --timing`` and runs from the project root, one run
for each set of plusargs. The run is chosen by ``+test=NAME``, and
``+seed=N`` seeds the random gaps, stalls and traffic. The period of core_clk
is taken from ``+period_ns`` (7.3 by default). cfg_clk is produced by the same
process as core_clk at half its rate, so every cfg_clk rising edge coincides
with a core_clk rising edge.

Inputs change only on a falling edge of core_clk. Register port inputs change
only on the falling edge in the first half of a cfg_clk cycle. Every port is
sampled a quarter period after a falling edge, when all inputs and outputs
hold the values that the next rising edge takes. The checks therefore also
hold on a netlist without delays.

Most runs play one case from ``tests/cases/`` as the bench test case files
document describes. The reset and backpressure runs build their own directed
targets, whose result words follow from the specification's formulas alone
(section 4.1).
A run ends with ``BENCH PASS`` when no check failed, and with ``BENCH FAIL``
otherwise.

2 Checks in every run
=====================

The checks below are applied in every run, whatever it plays. The section
numbers refer to the interface specification (Overlay engine: ports,
registers, results).

================================================ ============ ===========================
Check                                            Section      When
================================================ ============ ===========================
each result word and ``res_tlast`` equals its    3, 3.1, 4    every word accepted
expected entry, in order, and no word follows
``res_tdata`` and ``res_tlast`` stable and       3            every cycle with
``res_tvalid`` held while ``res_tready`` is low               ``res_tvalid`` high
every write and read response equals the case's  5.1          every register access
response, read data under the case's mask
DECERR reads return data 0                       5.1          every DECERR read
``csr_awready`` equals ``csr_wready``            5.1          every cfg_clk cycle
no response without a request outstanding        5.1          every cfg_clk cycle
no ready and no valid output while in reset      6            from the fourth edge after a
                                                              reset falls to the third
                                                              edge after it rises
a request held as a reset ends is taken by the   6            after every reset
fourth edge after the reset port rises
no unknown output after reset                    1            every cycle
no pixel beat and no result word for 60,000      none         watchdog
cycles, or over 4,000,000 cycles in all
================================================ ============ ===========================

Verilator simulates two states, so the check for unknown outputs only has
effect in a four-state simulation. The stall watchdog is suspended while a
case holds ``res_tready`` low (item 0x63) and during idle items.

3 Runs
======

3.1 Run list
------------

The runs are listed below with their plusargs, the case that each plays, the
sections of the interface specification that it covers and the design review
findings (DR1 to DR6) that it answers. Runs marked with gaps add random idle
cycles on ``pix_tvalid`` (10% of beats, or 15% in the random runs) and a random
``res_tready`` pattern of stalls from one to eleven cycles, half of them
single-cycle. The register responses then wait up to two cfg_clk cycles for
``csr_bready`` and ``csr_rready``.

==================================== ========= ====== ============================ ========= =======
Run                                  Case      Gaps   What it checks               Sections  Finding
==================================== ========= ====== ============================ ========= =======
``+test=workload``                   workload  no     sustained full pixel rate,   2.2, 3,   none
                                                      every word, the throughput   4
                                                      figure
``+test=random +seed=1``             random    yes    random back-pressure on both 2.2, 3    DR2
                                                      streams, every word
``+test=random +seed=2 +single``     random    yes    ``res_tready`` low for       3         DR2
                                                      single cycles only, every
                                                      word
``+test=dr1``                        dr1       no     new SEARCH_START and WINDOW  2.5       DR1
                                                      between back-to-back targets
                                                      at full rate
``+test=dr3``                        dr3       no     ``res_tready`` held low for  2.4, 3    DR3
                                                      over three targets while the
                                                      source streams
``+test=dr4 +seed=3``                dr4       yes    a last target with a dropped 2.3, 2.4, DR4
                                                      ROI closed by FLUSH, a short 2.6
                                                      0 degree pass before a
                                                      complete target, then the
                                                      FLUSH sweep (section 3.3)
``+test=framing +seed=4``            framing   yes    every framing error,         2.3, 2.4  DR4
                                                      repeated and missing ROIs
``+test=csr +seed=5``                csr       yes    responses, ranges and range  5, 5.1,   DR1
                                                      ends, strobes, WINDOW and    5.2, 2.5
                                                      SEARCH_START written mid
                                                      target
``+test=peaks +seed=6``              peaks     yes    edge-lane peaks, ties, flat  4.1, 4.2  none
                                                      scores, rounding, the exact
                                                      sum of every lane
``+test=reset +seed=1``              short     own    every reset case of          6, 2.6,   DR5
                                                      section 4, then a case       5.2
``+test=reset +seed=2``              short     own    as above with other random   6, 2.6,   DR5
                                                      states and reset order       5.2
``+test=backpressure +seed=7``       none      own    STATUS.BACKPRESSURE set,     3, 5, 6   none
                                                      held and cleared (section
                                                      3.4), then DROPS held at
                                                      65535 (section 3.5)
==================================== ========= ====== ============================ ========= =======

Findings DR6 (outline area) and the timing half of DR2 (the ``res_tready``
path to the slice enables) are covered by the placement checks and by static
timing, not by the testbench.

Every STATUS read of a case is compared under the case's mask, which
includes BACKPRESSURE. In the runs with gaps a random stall may set it, so
each case played there starts with a held word (item 0x64), whose single
stalled edge sets the bit whatever the random pattern does, and holds a word
again after each CLEAR. The model then gives 1 after a held word and 0 before
the first word after reset or CLEAR. The dr1 run keeps ``res_tready`` high
and reads STATUS at its end with BACKPRESSURE 0.

3.2 Throughput figure
---------------------

The workload run plays six complete targets at the full pixel rate with
``res_tready`` held high. It prints ``FIGURE target_cycles N``, where N is
the mean number of core_clk cycles between the ``res_tlast`` handshakes of
consecutive targets, and it fails when N is over 10,500. The run is bound by
the array at about 8 x 768 cycles a target, so N is expected near 6,150.
This run also gives the switching activity for power.

3.3 FLUSH sweep
---------------

The order of a FLUSH and a first beat in the input buffer is free (section
2.6 of the interface specification), so the cases never let them meet. After
its case the dr4 run makes them meet on purpose and accepts either order. It
uses the directed ROIs of section 4.1 with the default settings, no gaps on
``pix_tvalid`` and no delay on the register responses. Each step starts a
FLUSH write 14 core_clk cycles after a common point and offers a whole ROI
after a delay of 0 to 31 cycles, then two one-beat ROIs, which are dropped.
A second FLUSH after STATUS.INPUT_EMPTY closes the rest. The delays are swept
in each of the three states in the table below, where ``d`` marks a dropped
ROI.

===================== =========== =================================================
State before the ROI  ROI swept   Targets, FLUSH first / ROI first
===================== =========== =================================================
no open target        0           {0, 1d, 2d} / {0}, {1d, 2d}
open target {0d}      1           {0d}, {1, 2d, 3d} / {0d, 1}, {2d, 3d}
open target {0d}      0           {0d}, {0, 1d, 2d} / {0d}, {0}, {1d, 2d}
===================== =========== =================================================

Once the engine is idle, the words of the step must match one of the two
orders exactly. STATUS must then show the masks of the last target, and
TARGETS and DROPS must count every target and drop of that order. Two bounds
fix the order where the timing decides it. An ROI whose first beat is offered
after the write response must go to the next target, because the core has
acted on a FLUSH by then. An ROI whose seventh beat was accepted before the
write address handshake must stay in the flushed target, because its first
beat was taken before its sixth beat was accepted (section 2.2). The run
fails if either bound is never reached in a state, so the sweep always
straddles the cycle in which the two requests meet. At LANES 24 each state
gives 16 steps of each order, 10 of them fixed by the first bound and 12 by
the second.

3.4 Result backpressure
-----------------------

The bench counts the stalled edges at the result port, those at which
``res_tvalid`` is high and ``res_tready`` low. From the count it derives the
value that STATUS.BACKPRESSURE must have: 1 after a stall since the last
CLEAR or core reset, 0 with none, and unknown after a CLEAR that was in
flight during a stall or lost to a cfg reset, until the next stall. The
backpressure run sends directed targets of ROIs 0 and 1, closed by FLUSH,
and checks the bit at the steps below. Each step also compares the read
with the derived value.

==================================== ==================================================
Step                                 Outcome checked
==================================== ==================================================
power-on reset                       BACKPRESSURE 0, every sticky bit and mask clear
two targets with ``res_tready`` low  no stalled edge counted, BACKPRESSURE 0
only while ``res_tvalid`` is low
a target with ``res_tready`` low at  exactly one stalled edge counted, BACKPRESSURE 1
the first word's edge alone
2,000 idle cycles, then a target     BACKPRESSURE still 1
without a stall
cfg reset of 4 cfg_clk cycles        WINDOW back to 12, BACKPRESSURE still 1
CLEAR                                BACKPRESSURE 0, every sticky bit and mask clear;
                                     still 0 after 1,000 idle cycles and after a
                                     target without a stall
one stalled edge, then a core reset  BACKPRESSURE 1 before the reset, then 0 with every
of 4 core_clk cycles                 sticky bit and mask clear; still 0 after a
                                     target without a stall
ROI 0 paused for 200 cycles after 1, STATUS.INPUT_EMPTY 1 in each pause (section 5);
2, 256 and 511 beats                 the ROI then completes, FLUSH closes its target,
                                     and the target's words are checked
==================================== ==================================================

The reset runs check the bit as well. After a cfg reset in random traffic
the bit must equal the derived value where that is known. In the cfg reset
sweep the bit is kept across the reset and cleared exactly when a FLUSH with
CLEAR acted. After every core reset it reads 0.

3.5 DROPS saturation
--------------------

DROPS counts dropped ROIs up to 65535 and then holds that value until CLEAR
or a core reset clears it, while TARGETS still wraps (interface
specification, section 5). The backpressure run checks this after its
backpressure steps and reaches the limit by traffic alone. It sends ROIs of
one beat, each a first beat with ``pix_tlast``, which the writer drops as it
takes them at one a cycle. They are sent in type order 0 to 7, so every
eighth closes a target of eight dropped ROIs, and every word of these
targets is compared. The run reaches 65535 three times and checks the steps
below.

==================================== ==================================================
Step                                 Outcome checked
==================================== ==================================================
CLEAR sweep at low counts            the cycle in which a drop counts after CLEAR
                                     (below)
65,534 drops, then one more          DROPS 65534, then 65535
17 more drops                        DROPS still 65535, TARGETS 8,194, every target's
                                     words, STATUS.DROPPED set and LAST_DROPPED 0xFF
cfg reset of 4 cfg_clk cycles        WINDOW back to 12, DROPS still 65535, TARGETS kept
CLEAR at 65535, a drop in the cycle  DROPS 0 and STATUS.DROPPED 0, then 8 after eight
before it                            more drops
65535 again, CLEAR with a drop in    DROPS 1 and STATUS.DROPPED 1, then 9 after eight
its own cycle                        more drops
65535 a third time, core reset of    DROPS 0, TARGETS 0, STATUS clear, then 8 after
4 core_clk cycles                    eight more drops
==================================== ==================================================

The cycle in which CLEAR acts is not seen at the ports, so the run finds it
first, at counts far below the limit. Each step of the sweep starts a CLEAR
write 14 core_clk cycles after a common point, offers a one-beat ROI of
type 0 after a delay of 0 to 23 cycles and closes the ROI's target by FLUSH.
STATUS.DROPPED, whose rule is unchanged, shows whether the drop fell before
the CLEAR or in or after its cycle, and DROPS must agree with it (0 or 1).
The sweep must give both outcomes, in order of delay, and the first delay
that counts after the CLEAR is the CLEAR's own cycle. At 65535 the run uses
that delay and the one before it. An RTL that loses the drop of the CLEAR's
cycle at the limit then reads DROPS 0 with STATUS.DROPPED 1.

The run takes 217,631 core_clk cycles in all, of which about 199,650 are
the DROPS steps (bench run of ``signoff_x``, section 6).

4 Reset run
===========

4.1 Directed targets
--------------------

The reset run does not replay a case for its checks, because resets make the
outcome depend on timing. It sends its own ROIs instead. Every row of such an
ROI is zero except two pixels of 255 at ``x0 - g`` and ``x0 + g``. Only the
candidate ``x0`` then scores (64 x 255 x 255, through the single pair
``t = g``), so its neighbours score 0 and the fraction is 0. The center is
``256 x0`` with no FIT bit when ``x0`` lies on a lane other than the first or
last and ``g`` is within WINDOW. Otherwise every score is 0, and the center is
``256 s`` with the FIT bit set. The overlay and TIS words then follow from
section 3.1 of the interface specification.

Two patterns are used. The default pattern fits the default settings
(WINDOW 12, SEARCH_START 12). The alternate pattern fits WINDOW 7 and
SEARCH_START ``52 - LANES``: its even ROIs lie beyond the default search range
and its odd ones use a pair outside a window of 7, so a target fitted with the
wrong settings, or with a mix of two, gives different words. LANES is read
from CONFIG.

4.2 Steps
---------

The run performs the steps below in order. Every reset is applied for exactly
its minimum length (4 core_clk cycles, 4 cfg_clk cycles) unless the table
says otherwise.

================================= ==========================================================
Step                              Outcome checked
================================= ==========================================================
defaults                          CONFIG fields, register reset values, STATUS 0x00000004
test mode                         with ``test_mode`` high and ``scan_en`` low, each reset
                                  follows its port without the synchronizer:
                                  ``pix_tready`` is 0 after the first core_clk edge of a
                                  two-cycle core reset and 1 after the first edge past
                                  it; a one-cycle cfg reset restores WINDOW, and a read
                                  offered as its port rises is taken by the third
                                  cfg_clk edge after the rise; the reset window checks
                                  of section 2 are suspended meanwhile
cfg reset alone, mid target       the open target keeps WINDOW 7 and SEARCH_START
                                  ``52 - LANES``; a read and a write offered in the first
                                  cfg_clk cycle after the reset are taken and correct;
                                  registers read their defaults; the next target takes
                                  the defaults; TARGETS counts both
core reset alone, mid target      no word of the cut target; beats after the reset are
                                  discarded until a first beat and set STRAY; TARGETS,
                                  DROPS and the rest of STATUS cleared; WINDOW and SEARCH_START kept; the next target
                                  is correct with sequence number 0
both resets together              a read held through the cfg reset returns the default;
                                  a first beat held through the core reset is taken by the
                                  fourth edge and starts a correct target
random start state, three times   random traffic with framing errors, register writes,
                                  FLUSH and CLEAR, then a reset at a random cycle (core,
                                  cfg or both, 4 to 12 cycles long); registers, counters
                                  and STATUS as the reset leaves them, BACKPRESSURE as
                                  the stalls give it (section 3.4); a directed target
                                  is correct afterwards
cfg reset across a FLUSH          at each of seven cfg_clk offsets of a FLUSH (or FLUSH
                                  with CLEAR) and a STATUS read: the flushed target is
                                  emitted exactly once with the settings it took, and
                                  always when the write was answered; CLEAR acted exactly
                                  when FLUSH did and restarted TARGETS; BACKPRESSURE kept
                                  by the cfg reset and cleared only by an acting CLEAR;
                                  a STATUS read that is answered is consistent
cfg reset at a target's opening   at each of sixteen core_clk offsets from 8 cycles before
                                  to 7 cycles after a target's first beat is offered: the
                                  target takes either the written settings or the
                                  defaults, never a mix
core reset across a FLUSH         at each of twelve core_clk offsets of a FLUSH and a
                                  STATUS read: only a correct prefix of the flushed target
                                  leaves before the reset; the STATUS read gives the value
                                  before or after a change, never a mix; TARGETS is 0;
                                  an ROI offered as the reset ends is taken and the
                                  following target is correct
case short                        played after both resets, from the first cycle after
                                  core_rst_n rises
================================= ==========================================================

In the core reset sweep a FLUSH that the core takes after its reset ends may
legally close a target of the first ROI alone. That outcome is accepted only
when no word of the flushed target left before the reset, so a FLUSH that
acts twice still fails.

5 Not covered
=============

The testbench holds ``scan_en`` and ``scan_in`` at 0, and raises
``test_mode`` only in the test mode step of the reset run. Scan shift is left
to the scan shift simulation. The coincidence of CLEAR with the emission of a
target (section 5.2) has a free outcome and is not checked. The outcome of a
CLEAR in the same cycle as a stalled edge is not stated in the interface
specification, so the bench takes BACKPRESSURE as unknown after it. A FLUSH
with a first beat in the input buffer is avoided in every case, and is met on
purpose only in the FLUSH sweep (section 3.3) and in the random traffic of
the reset run, whose results are not compared. The wrap of TARGETS at 65536
would take 65,536 targets, about 524,000 one-beat ROIs, so the bench does not
reach it, and only the model's self-check shows it.

6 Coverage and mutants
======================

The sign-off command measures coverage and mutants on the RTL over all
runs. The table below gives the figures of the sign-off runs of release 1.0
(eleven runs), of the runs made with STATUS.BACKPRESSURE (twelve runs) and
of the runs with the DROPS steps of section 3.5 on the RTL of register-map
revision 1.3 (twelve runs), with mutants from the default draw and from
``--seed 2``. The BACKPRESSURE figures come from ``signoff run
signoff/overlay_engine.toml -j 3`` with ``--only lock,design,bench,coverage``
(folder ``build/signoff/fe_cov``) and ``--only lock,design,bench,mutants``
(folders ``build/signoff/fe_mut`` and, with ``--seed 2``,
``build/signoff/fe_mut_seed2``). The run with ``--only lock,design,bench``
(``build/signoff/fe_bench``) passed all twelve runs. The revision 1.3
figures come from ``signoff run signoff/overlay_engine.toml -j 2`` with
``--only lock,design,bench,coverage,mutants`` (folder ``signoff_x``) and
with ``--only lock,design,bench,mutants --seed 2`` (folder
``signoff_x2``), both in a build folder outside the checkout, and both
passed all twelve runs.

============================== ================= ================= ================= ==========
Measure                        Release 1.0       BACKPRESSURE      Revision 1.3      Bar
============================== ================= ================= ================= ==========
lines                          450 of 450        452 of 452        452 of 452        90%
branches                       221 of 221        221 of 221        221 of 221        90%
mutants over all modules       29 and 29 of 30   29 and 29 of 30   29 and 30 of 30   26 of 30
mutants in control logic       20 and 20 of 20   20 and 20 of 20   20 and 20 of 20   14 of 20
============================== ================= ================= ================= ==========

No coverage exclusion is needed. Up to release 1.1 each draw leaves one
survivor, the same in both columns. The default draw still leaves the first
of them in revision 1.3, and the ``--seed 2`` draw now leaves none.

* The SCE pin of the fitter's tree clock gate inverted. The gate then stays
  open and the compare tree also loads while the fitter is idle. The tree is
  read only while the fitter is busy, and its levels are loaded again from
  the scores in the first cycles after every score load, so what it holds
  while idle never reaches an output.
* ``target_close`` forced high when a first beat opens a target while none is
  open. The close then goes to the slot of the previous target, which was
  taken to be already closed or free, with the opening of a slot clearing
  its closed flag before it is read.

The inverted SCE can't be caught by the testbench, which sees only the
ports. With ``scan_en`` high the inverted SCE lets the tree gate follow the
fitter's busy flag, which is the gate's behaviour in function mode, and the
RTL has no scan chain that could shift the tree out. The inverted SCE is
caught on the stitched netlist instead. ``make check-scan-shift-bad`` ties
that one SCE pin low in a copy of the stitched netlist (case ``sce`` of
``tests/cases/scan_bad/break_chain.tcl``), and the scan shift simulation
fails on it (15 chain checks), because the tree flops do not shift while the
fitter is idle. The stray close was taken to change no output, but the
DROPS steps catch it. With a one-beat ROI taken in every cycle, word 0 of
the targets of eight dropped ROIs shows ROIs 0 to 2 alone (DROPPED mask
0x07, MISSING mask 0xF8) in the errors printed, and the backpressure run
fails with 24,580 errors. How the close reaches a live slot at that rate
was not analysed.

Neither draw places a mutant on the BACKPRESSURE register or on its place in
the STATUS read. The checks of section 3.4 were therefore run once against
three altered copies of the RTL, kept outside the repository, with the bench
built by Verilator directly. Each copy fails as listed below, and the
unaltered RTL passes both runs in the same setup.

================================== ================================ ==================
Copy of the RTL                    Runs                             Errors
================================== ================================ ==================
BACKPRESSURE never set             backpressure, csr                10, 4
BACKPRESSURE not cleared by CLEAR  backpressure, csr, reset seed 1  7, 2, 7
set by ``res_tready`` low alone    backpressure, csr                11, 5
================================== ================================ ==================

Neither draw of revision 1.3 places a mutant on the saturation term of DROPS
either. The DROPS steps were therefore run once against two altered copies
of that term, kept outside the repository and run with
``scripts/check_bench.sh``. The wrap of release 1.1 is the committed bad
input of section 7.3. Each copy fails the backpressure run as listed below.

================================== ====== ==================================================
Copy of the RTL                    Errors First error
================================== ====== ==================================================
term without ``clear_edge``        2      CLEAR at 65535 with a drop in its own cycle: DROPS
                                          0 with STATUS.DROPPED set
``clear_edge`` inverted in the     5      one drop over 65535: DROPS 0
term
DROPS wraps at 65536               5      one drop over 65535: DROPS 0
(``drops_wrap_bad.patch``)
================================== ====== ==================================================

7 Own checks
============

7.1 Four-state reset simulation
-------------------------------

The four-state reset simulation runs the RTL, or the synthesized netlist, in
Icarus. Both resets are applied at their minimum length and every data input
stays unknown. Every valid and ready input (``pix_tvalid``, ``res_tready``
and the five valid and ready inputs of the register port) is held low from
the start, because a completed handshake would clear a valid flop that lost
its reset and hide the unknown value. For 200 core_clk cycles after both
resets have ended, no control output may be unknown, ``pix_tready`` must be
high, and ``csr_awready``, ``csr_arready``, ``csr_bvalid``, ``csr_rvalid``
and ``res_tvalid`` must be low.

Each patch below removes one reset from a copy of the RTL, and the check must
fail on each copy with unknown control outputs.

============================== ======================================== ==============
Patch in ``tests/cases/``      Register without reset                   Output unknown
============================== ======================================== ==============
``reset_x_bad.patch``          input buffer fill count (pixel port)     ``pix_tready``
``reset_x_bvalid_bad.patch``   write response valid (register port)     ``csr_bvalid``
============================== ======================================== ==============

7.2 Floorplan utilization
-------------------------

The floorplan check fails a placed database whose standard cells and SRAMs
cover over 60% of the core. Its bad input is made from the placed database of
the build by ``tests/cases/utilization_bad/make_case.tcl``, which stacks
buffers in the lane strip until the utilization reaches 62%. The buffers
overlap and connect to nothing, so the copy must fail the utilization line
alone, while the placed database itself must pass. ``check-floorplan-bad``
runs this case before its small floorplans.

7.3 Checks of release 1.1
-------------------------

The checks below were added for the functional ECO of release 1.1. Each is
seen to fail on the bad input listed.

=========================== =============================================== ==========================================
Check                       What it holds                                   Bad input that fails
=========================== =============================================== ==========================================
``make check-start``        the start's synthesized netlist, rows, cells,   a copy of the start with one SRAM moved by
                            pins and power grid hash as those of release    a site (``check-start-bad``)
                            1.0 (``functional_eco/start_fingerprint.txt``);
                            a difference in the signal wires is reported
``make start-rtl``          the RTL taken back to release 1.0 matches the   a patch that leaves ``overlay_engine.v``
                            hashes of its files                             at 1.1 (``check-start-rtl-bad``)
``make check-clock-wires``  every clock net's wires and vias equal the      a clock wire moved by one track, a grown
                            start's, but for one listed leaf that may only  net left unlisted, a listed net that lost
                            gain shapes                                     a via (``check-clock-wires-bad``)
disturbance of base 1.1     base revision 1.1 touches at most 1% of the     a copy with 5% of its cells moved
                            start's instances without fill, spares apart    (``check-disturbance-bad``)
                            (``make check-disturbance-base``)
``make check-bench-bad``    the backpressure run fails on an RTL copy       ``tests/cases/backpressure_bad.patch``
                            whose BACKPRESSURE ignores CLEAR and on one     (bit never cleared),
                            whose DROPS wraps at 65536, and passes on       ``tests/cases/drops_wrap_bad.patch``
                            ``rtl/``                                        (the DROPS line of release 1.1)
=========================== =============================================== ==========================================

The own scan shift, floorplan and clock tree checks count a ``spare_*``
register whose scan enable and clock are tied low apart from the chains and
the clock tree, and print the count. No bad input shows a spare register
that is wired differently being caught; such a register would count as an
unchained flop or an unclocked sink and fail.

7.4 Checks of release 2.0
-------------------------

The checks below were added for release 2.0. Each is seen to fail on the
bad input listed.

=========================== =============================================== ==========================================
Check                       What it holds                                   Bad input that fails
=========================== =============================================== ==========================================
``make prove-rtl``          the RTL in ``rtl/`` equals that of release 1.3  ``prove-rtl-bad``: one result bit inverted
                            with its one allowed difference (below) in      when a target's only ROI was dropped;
                            every output at every step                      ``prove-rtl-input-empty-bad``: the allowed
                                                                            difference taken back
``make check-read-path``    five register stages from every SRAM read bit   ``check-read-path-bad``: the row register
                            to the accumulators, with no other register     takes its word one cycle late
                            on the way, on a synthesized or final netlist
``make check-dropin``       the ports, pins, layers, outline and TopMetal1  ``check-dropin-bad``: res_tdata[5] moved
                            straps of a layout equal those of release 1.3   by one pin pitch along its edge
                            in the same revision
``check-eco-sizing-bad``    the ECO stops before any change when more base  the ECO with a margin of 1000 ns
                            endpoints lie within its margin than it sizes
``make check-power-grade``  the 137 MHz sign-off of a layout, its power     ``check-power-grade-bad``: a hand-written
                            scaled by 7.30 / 6.667, keeps the drop within   report whose 2.9% drop comes to 3.175%
                            3%; it stands in for signoff's power and ir
                            checks at 150 MHz (``signoff/pending``)
``make check-antenna-gds``  no gate of the GDS, inside the SRAMs too, over  ``check-antenna-gds-bad``: drawn gates
(``-eco`` for the ECO)      a limit of the kit's antenna deck, in a copy    (``tests/cases/antenna_bad``): one under
                            that counts a diode or driver only from the     a 40 um2 Metal2 plate without a diode,
                            layer whose metal joins it; a cumulative metal  one whose 4 um2 diffusion only Metal3
                            ratio up to 220 stands and is listed; takes 10  joins (both fail), and one at 211.7
                            to 40 minutes                                   (listed, stands)
=========================== =============================================== ==========================================

Release 1.3 is taken with one allowed difference and no other:
``formal/release_1_3_input_empty.patch`` is applied to its copy before the
miter is built, so that STATUS.INPUT_EMPTY no longer reads 0 while an ROI is
half written (interface specification, section 5), and the proof fails if
the patch does not apply. A copy of ``rtl/`` with that line as in release
1.3 fails the proof with a counterexample on ``csr_rdata`` (bit 2) at step
25, found by bmc3 in 59 s (``prove-rtl-input-empty-bad``).

The proof builds a miter of the two RTLs with Yosys, flattened, in which
the eight SRAMs are cut out: each bank's read data is one free input shared
by both copies, and every other SRAM pin is compared as an output, which is
sound because an SRAM that sees the same inputs gives the same data.
``clk2fflogic`` turns every flop and latch, the clock gates' latches
included, into logic sampled at half core_clk periods, with cfg_clk divided
from core_clk in either phase. Both copies start with every register at
zero, both resets are held for 16 steps, and every input is then free at
every step, the resets and test controls included. ABC's dprove (signal
correspondence and induction), pdr and bmc3 run on the miter side by side,
and dprove on a second miter in which the modules unchanged from release
1.3 are cut as well. A pass of either proof engine closes the run; bmc3
can only find a difference, and a run that no engine decides in 900 s
fails. The proof of the RTL at e34fd9e passed by dprove in 96 s, with bank,
pixel_port (equal to the patched release copy) and correlation_lane cut. It does not cover a power-up state
other than zero, and it reads an undefined bit (an out-of-range part
select) as 0 in both copies.

