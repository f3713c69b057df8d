.. ============================================================================
.. releases.rst   Releases by commit, their figures and weaknesses
.. ============================================================================

==============================
Releases of the overlay engine
==============================

1 Releases by commit
====================

Each release is named by the commit that its sign-off run built. The
releases are listed below with the run that gave their figures and its
records.

======= ======= ================================== ================================== =======================
Release Commit  Content                            Run of its figures                 Records
======= ======= ================================== ================================== =======================
1.0     bf3afdc base and ECO revisions             ``make release`` on bf3afdc, base  runs/closure.rst,
                                                   stages of the clean rebuild of     runs/eco.rst
                                                   3c254b9
1.1     4078fbd STATUS.BACKPRESSURE and spare      ``make signoff`` on a clean clone, runs/functional_eco.rst
                cells by functional ECO on the     started at 5bc1bb3 and run again
                1.0 base, the ECO revision on it   at 4078fbd
1.2     f7e2598 the 1.1 design as a new full-mask  ``make signoff`` and               runs/release_1_2.rst
                layout by a flow that repeats,     ``make release`` on clean clone
                spares placed by the flow, both    b, layouts built at f919abb to
                revisions                          c977872
1.3     2fe8efe DROPS saturates, metal-only        ``make signoff`` at b8939be and    runs/release_1_3.rst
                change with 26 spare cells on both ``make release`` on clean clone
                1.2 layouts, six masks from Via1   r13, its 1.2 layouts built at
                to Metal4                          2569066
2.0     188da3e STATUS.INPUT_EMPTY mended, the     ``scripts/signoff_all.sh`` at      runs/release_2_0.rst
                150 MHz grade, a new full-mask     6b3fd24, base built at 5dc7db9,
                layout of both revisions with      ECO at 188da3e, clone b
                SRAM guard diodes; signed off at   byte-equal
                137 MHz
======= ======= ================================== ================================== =======================

Release 1.1 is built from 4078fbd and release 1.0 from bf3afdc; the commits
after 4078fbd up to the release 1.2 work change only documents and run
records. Release 1.2's layouts are those of the fingerprints
``runs/fingerprints/base_1_2.txt`` and ``eco_1_2.txt``, which three clean
builds at paths of different length gave alike (clones a and b of release
1.2 and clone r13 of release 1.3). Release 1.3's layouts are those of
``base_1_3.txt`` and ``eco_1_3.txt``, which the metal-only stage gave alike
in clones a and r13. Release 2.0 changes the RTL, the constraints and the
flow, so release 1.2 and 1.3 are built only from their own commit: a clone
checked out at 2fe8efe with an empty build folder, then ``make signoff``
and ``make release`` there, rebuilds both 1.2 layouts, makes both 1.3
layouts and judges them, as in runs/release_1_3.rst, section 6. The stamps
under ``build/`` say which stage would run again.

2 Release 1.0
=============

2.1 Run
-------

``make release NUM_CORES=8`` on bf3afdc kept the base stages of the clean
rebuild of 3c254b9 (runs/closure.rst), ran the result-stream ECO on its
final database and signed off both revisions with ``--release``
(runs/eco.rst, section 3). Both configurations gave SIGNOFF PASS, and every
own check passed.

2.2 Figures
-----------

The targets of the specification and the figures of both revisions of
release 1.0 are listed below.

================================== ====================== =========================== ===========================
Target                             Limit                  Base 1.0                    ECO 1.0
================================== ====================== =========================== ===========================
setup at 7.30 ns, func,            >= 0 ns                +0.100 / +2.231 / +2.703 ns +0.075 / +1.330 / +1.695 ns
slow / typ / fast
setup, shift at 40 ns,             >= 0 ns                +3.990 / +5.320 / +6.074 ns +3.990 / +5.320 / +6.074 ns
slow / typ / fast
TNS, every mode and corner         0                      0                           0
hold, both modes,                  >= 0 ns                +0.206 / +0.125 / +0.041 ns +0.187 / +0.113 / +0.035 ns
slow / typ / fast
pixel port budget, in and out      3.65 ns base,          met; under 4.75 ns:         +0.679, +1.397 ns
(func)                             4.75 ns ECO            +0.682, +1.394 ns
result stream budget, in and out   2.92 ns base,          met; under 3.65 ns:         +0.407, +0.424 ns
(func)                             3.65 ns ECO            +1.019, +2.184 ns
clock insertion delay              <= 2.7 ns              2.654 ns                    2.674 ns
(own check, slow)
clock skew, registers and SRAM     <= 0.6 ns              0.555 ns                    0.555 ns
clock pins (own check, slow)
clock nets' wires against the      unchanged, one leaf    none                        9 nets moved
layout the ECO started from        may grow
static IR drop, worst rail         <= 3%                  0.108%                      0.108%
router violations                  0                      0                           0
DRC (kit deck), LVS                clean                  0 markers, pass             0 markers, pass
antenna                            clean                  0 nets                      0 nets
slew, capacitance, fanout          within limits          0 pins over                 0 pins over
utilization at 1.4:1 (own check,   52% planned, <= 60%    52.4%                       52.5%
no fill)
die area                           <= 3,163,657 um2       3,163,657 um2               3,163,657 um2
instances touched (own check,      <= 4% (ECO)            none                        214 (0.42% of 51,319)
without fill)
frozen table                       unchanged              none                        logic, clock tree, outline,
                                                                                      pins
equivalence to the synthesized     proved                 76 outputs, 6,006 registers 76 outputs, 6,006 registers
netlist
logic cells (signoff's size)       about 31,000           34,026                      the same netlist
                                   (62,000 ceiling)
power, sustained workload          none                   56.7 mW                     56.8 mW
mean cycles a target, sustained    <= 10,500              6,453                       6,453
workload
coverage, lines and branches       >= 90%                 100%, 100%                  100%, 100%
mutants caught, all and control    >= 85%, >= 70%         96.7%, 100%                 96.7%, 100%
scan shift through eight chains,   every bit in place     pass, 6,006 flops           pass, 6,006 flops
final netlist
TopMetal2                          nothing drawn          0 shapes                    0 shapes
================================== ====================== =========================== ===========================

3 Release 1.1
=============

3.1 Run
-------

The release 1.1 run started from an empty build folder at commit 5bc1bb3
and rebuilt the start (the base of release 1.0) from the committed files.
Four commits that changed only the functional ECO and the ECO followed
(22ed43a, 7da0bcf, e99a26e, 4078fbd), and ``make signoff`` in the same clone
at 4078fbd kept the start's stages, whose inputs were unchanged by content,
and redid the functional ECO, the ECO and the whole sign-off
(runs/functional_eco.rst, section 2).

Both configurations gave SIGNOFF PASS, ``overlay_engine`` and
``overlay_engine_eco``. Every own check of both layouts passed but one,
``make check-start``, which shows that the start is not the released base
bit for bit (section 3.4).

The stage times on 8 threads from an empty build folder were about 80
minutes for the start, most of it in detailed routing, about 15 minutes for
base revision 1.1 (``make functional-eco``), about 10 minutes for the ECO
revision (``make eco``) and about 45 minutes for both sign-off
configurations side by side, followed by the own checks. A CI dry run of
commit b8c1fe5 on a clean clone with an empty HOME passed 19 of 19 steps in
about 12 minutes on 8 threads.

3.2 Figures
-----------

The targets of the specification and the figures of both revisions of
release 1.1 are listed below.

================================== ====================== =========================== ===========================
Target                             Limit                  Base 1.1                    ECO 1.1
================================== ====================== =========================== ===========================
setup at 7.30 ns, func,            >= 0 ns                +0.079 / +2.224 / +2.699 ns +0.178 / +1.334 / +1.697 ns
slow / typ / fast
setup, shift at 40 ns,             >= 0 ns                +4.003 / +5.326 / +6.073 ns +4.003 / +5.326 / +6.073 ns
slow / typ / fast
TNS, every mode and corner         0                      0                           0
hold, both modes,                  >= 0 ns                +0.193 / +0.116 / +0.038 ns +0.171 / +0.103 / +0.031 ns
slow / typ / fast
pixel port budget, in and out      3.65 ns base,          met (sign-off); under       in +0.688, out +1.387 ns
(func)                             4.75 ns ECO            4.75 ns: in +0.686,
                                                          out +1.390 ns
result stream budget, in and out   2.92 ns base,          met (sign-off); under       in +0.358, out +0.359 ns
(func)                             3.65 ns ECO            3.65 ns: in +0.962,
                                                          out +2.095 ns
clock insertion delay              <= 2.7 ns              2.654 ns (start 2.653)      2.675 ns
(own check, slow)
clock skew, registers and SRAM     <= 0.6 ns              0.555 ns                    0.555 ns
clock pins (own check, slow)
clock nets' wires against the      unchanged, one leaf    1,944 nets, 1 leaf grown    1,944 unchanged
layout the ECO started from        may grow               by its branch
static IR drop, worst rail         <= 3%                  0.108%                      0.108%
router violations                  0                      0                           0
DRC (kit deck), LVS                clean                  0 markers, pass             0 markers, pass
antenna                            clean                  0 nets                      0 nets
slew, capacitance, fanout          within limits          0 pins over                 0 pins over
utilization at 1.4:1 (own check,   52% planned, <= 60%    52.6%                       52.7%
no fill, spares counted)
die area                           <= 3,163,657 um2       3,163,657 um2               3,163,657 um2
instances touched (own check,      <= 1% of the start     26 (0.05% of 51,343);       226 (0.44% of 51,781)
without fill)                      (base), <= 4% (ECO)    408 spares apart
frozen table                       unchanged              ports, clock tree, outline, logic, clock tree, outline,
                                                          pins, placement; 0 moved    pins; res_* excepted
                                                          or removed
equivalence to the synthesized     proved                 76 outputs, 6,007 registers 76 outputs, 6,007 registers
netlist                                                   (1.1 RTL)                   (1.1 RTL)
logic cells (signoff's size)       about 31,000           34,002 at LANES = 24        the same netlist
                                   (62,000 ceiling)
power, sustained workload          none                   56.75 mW                    56.81 mW
mean cycles a target, sustained    <= 10,500              6,453                       6,453
workload
coverage, lines and branches       >= 90%                 100%, 100%                  100%, 100%
mutants caught, all and control    >= 85%, >= 70%         96.7% (29 of 30), 100%      96.7%, 100%
scan shift through eight chains,   every bit in place     pass, 6,007 flops           pass, 6,007 flops
final netlist
TopMetal2                          nothing drawn          0 shapes                    0 shapes
================================== ====================== =========================== ===========================

3.3 Closed in release 1.1
-------------------------

The items below were closed in release 1.1.

- STATUS bit 3, BACKPRESSURE, in the RTL, the interface datasheet, the
  reference model, the integration notes and the bench (a twelfth run,
  ``test=backpressure``), with a bad RTL copy that the bench fails
  (``make check-bench-bad``).
- The start rebuilt from the committed files. ``make start-rtl`` takes the
  RTL change back out and checks the 1.0 hashes, and the base flow builds
  it.
- The functional ECO on the routed start (``make functional-eco``). It adds
  one register and ten gates, 14 buffers and 5 antenna diodes (31
  instances, 0.06% of the start) and 34 spare clusters (408 cells), with no
  start cell moved. The register is on scan chain 4 and its clock pin on
  one leaf (runs/functional_eco.rst).
- Every ECO route holds the clock nets' wires (``eco/clock_wires.tcl``).
  ``make check-clock-wires`` shows 1,944 clock nets unchanged in the
  functional ECO but for one leaf grown by its branch alone, and all 1,944
  unchanged in the result-stream ECO.
- The result-stream ECO on base 1.1. Its frozen table is unchanged, but its
  method gained one step, which the release 1.1 change did not ask for.
  Before its route it sizes the weak cells of every base path within
  0.15 ns of its setup limit (9 cells of one path), because its new wires
  took 45 to 47 ps from that path in trials.
- The review of release 1.0. STA-0341 was traced (runs/eco_notes.txt), the
  DRT-1010 comments were corrected, the RC-corner scaling was put in one
  place (``flow/electrical.tcl``), shift-mode hand-off Liberty was added per
  corner, the repeatability of the flow was measured
  (runs/repeatability.rst), and the clock nets that the 1.0 ECO moved were
  located (runs/eco_clock_wires.rst).
- The plan of release 1.1 (Overlay target registration engine, section 10)
  and its review (Overlay engine: review log, section 4, F1 to F11).

3.4 Not met
-----------

The start is not the released base of release 1.0 bit for bit.
``make check-start`` finds the synthesized netlist, rows, pins and power
grid equal, but the clean clone's start holds 51,343 instances without fill
against 51,319, and other wires. Two clean builds agree exactly through
global routing. The detailed route that follows the first strong-driver
repair in stage 5_2 differs from build to build at 8 threads, and the
repair rounds after it then differ too (runs/repeatability.rst). Its cause
inside the router was not found, so the flow does not repeat release 1.0's
layout. The start of this run had setup +0.090 ns (func, slow) against
+0.100 ns, and its own clock tree check gave 2.653 ns and 0.555 ns against
2.654 and 0.555 ns.

4 Open items
============

- Findings of the release 1.3 review left open (doc/design_review.rst,
  section 5.1): no antenna repair without diodes, the stage fails on a
  violation (G7); register outputs with a long new branch held only to the
  kit's limits (G6); spare clusters taken only when wholly free (G8).
- res_tvalid keeps +0.237 ns in ECO revisions 1.2 and 1.3
  (runs/release_1_2.rst, section 8).
- The north-edge pin order rests on an assumed host-interface order, which
  must be checked once that block's order is issued (``eco/north_pins.txt``).
  It is not part of the sign-off.

5 Weaknesses
============

The weaknesses below are known and not fixed at release 1.3. The ones of
release 1.1 that 1.2 closed are listed in section 6, and the metal-only
change's own in section 7.

- Stage 5_2 makes 9 detailed routes and stage 5_3 one more, most of them
  antenna and strong-driver rounds. The first round's diodes, placed on the
  first route's wires, fix few nets, since the round routes their nets
  again, and each strong-driver round brings new antenna faults.
- Repeatability was shown by two builds on one machine at 8 threads. The
  stamps do not hash the thread count, and the result-stream ECO routes
  more than once in its session when it needs repair or antenna rounds,
  which release 1.2 did not.
- The clock nets keep their wires in the ECO, but new signal wires beside
  them add coupling capacitance, so insertion delay can still move
  (2.585 ns in base 1.2 and 2.588 ns in ECO 1.2). Skew is 0.543 to
  0.545 ns against 0.6 ns.
- Hold at the fast corner is +0.050 ns in both revisions of 1.2.
- The clock-wire hold was run for one route a session. A second
  repair_antennas after a held route stopped with SIGSEGV in release 1.1,
  and the result-stream ECO's repair rounds are untested with the hold.
- The resizer can't repair a database read back from disk (RSZ-0074), so
  the ECO sizes and buffers by hand.
- Own checks tell used from unused spare cells by their connections; a
  spare gate with an input left open, or wired with no load, is taken as
  logic and flagged by none of them.
- The hand-off SDC names internal clock pins with ``-reference_pin``, so it
  is read with the netlist.
- One mutant (a stray target_close on a slot already closed or free)
  survives the default draw. The DROPS run of release 1.3's bench catches
  it, so the record that it changes no output was wrong.
- DRC density was not checked.
- The logic count is 34,002 at LANES = 24, at the lower end of the
  accepted range and about 10% over the planned 31,000
  (runs/synthesis_lanes.rst).

6 Release 1.2
=============

``make signoff NUM_CORES=8`` and then ``make release NUM_CORES=8`` ran on
clean clone b, whose layouts a clean clone a at a path of other length
built alike in every layer. The run, the figures against release 1.1, the
cause of the spread and its fix are given in runs/release_1_2.rst.

The weaknesses of release 1.1 that release 1.2 closed:

- Detailed routing now repeats: two clean builds gave identical final
  layouts of both revisions (section 5 of runs/release_1_2.rst), where
  three builds of 1.1 gave three layouts.
- The own scan shift, floorplan and clock tree checks no longer leave
  ``spare_*`` out by name, and check-spares-bad shows a spare register
  wired into the logic, clocked but otherwise tied, or off the chains
  failing them.
- The functional ECO of release 1.1, its reset net 564 um away and its
  second antenna session are gone: release 1.2 is built from the 1.1 RTL.

7 Release 1.3
=============

``make signoff NUM_CORES=12`` ran on clean clone r13 at b8939be, after its
1.2 layouts had been built at 2569066: SIGNOFF PASS for both 1.3
configurations (30 passed each) and both 1.2 configurations, every own
check passing. ``make release NUM_CORES=8`` then ran in the same clone at
2fe8efe, the commit of the record: SIGNOFF PASS with ``--release`` for both
1.3 configurations (31 passed each). The runs, the spare cells used, the
nets and layers changed and the new paths' slack are given in
runs/release_1_3.rst, and the figures in the README.

Weaknesses of the metal-only change:

- The change needs 23 gates and 3 buffers, not the 18 gates that the
  review estimated, because release 1.2 has no inverted DROPS bit and the
  stage's search puts each far cluster's AND in one cluster. It leaves 30
  whole clusters, and cluster 32 is the only one south of the lane strip.
- The incremental global route does not keep to the layer range set for
  it; the stage lowers its stray guides by rule (9 guides of 3 nets), and
  the route holds 824 to 856 untouched nets as special wires. Both rest on
  OpenROAD's present behaviour.
- roi_drop now runs 513 um from an x1 register output with 0.65 ns of slew
  at slow, within the limit of 2.5 ns but above the 0.5 ns that the stage
  holds the spare outputs to.
- The worst path into DROPS is an existing one from u_combiner.clear_seen,
  whose output drives 0.218 pF with 1.37 ns of slew; it keeps +0.480 ns in
  the flow's read.

8 Release 2.0, signed off at 137 MHz
=====================================

Release 2.0 is built from ``rtl/`` as a new full-mask layout of both
revisions, the 150 MHz grade of register-map revision 1.3, with one change
of function against 1.3: STATUS.INPUT_EMPTY no longer reads 0 while an ROI
is half written. Its layouts carry an antenna diode beside each SRAM input
and each gate that an SRAM output drives, and the ECO's bus keeps twice the
minimum spacing (runs/release_2_0.rst, section 10); the layouts of 14db1b9,
without them, broke the kit's antenna ratio on one SRAM input and are
replaced. The base was built at 5dc7db9 and the ECO revision at 188da3e
(NUM_CORES 8), and clean clone b built both byte-equal; the fingerprints
``runs/fingerprints/base_2_0.txt`` and ``eco_2_0.txt`` are theirs.
``scripts/signoff_all.sh`` at 6b3fd24 ran a whole ``signoff run --record``
of each of the four configurations: SIGNOFF PASS for both revisions at 137
MHz, and at 150 MHz every check met but power and ir, which signoff's power
check could not run (``signoff/pending``, runs/release_2_0.rst, section 9).
``make release`` was not run, since it would fail on those open rows.
Release 1.3 and its layouts are unchanged: release 1.3 reads
STATUS.INPUT_EMPTY 0 while an ROI is half written.

Weaknesses seen in the 2.0 work:

- The resizer stops with RSZ-0074 on a database read back after a detailed
  route, on nets that no edit touched. Stage 5_2's first round then goes on
  without repair_design, so only the strong drivers mend slew and
  capacitance on the routed wires.
- An ECO repair round that resizes cells after the ECO's route stops in
  its detailed route (DRT-0053), twice so far. The ECO sizes the res_tready
  cone ahead of the route and spaces its bus instead, so its repair rounds
  stay untested past that stop.
- The SRAM read leaves about 1.2 ns at 150 MHz, so it follows the skew
  between an SRAM's clock pin and its capture registers, which lie on
  different branches of the tree; the stage picks the SRAM's leaf on
  estimated wires.
- A tree buffer that lies across an SRAM row from only some of its pins
  is left where it is, so its net still goes round the row.
- The stricter copy of the kit's antenna deck reads 200.5 at one gate pair
  (net24104) in both revisions; it stands within the check's allowance of
  220, and the kit's own deck passes it.
- The clock tree's skew at slow is 0.546 ns against the limit of 0.6 ns.
