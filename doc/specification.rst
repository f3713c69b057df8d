.. ============================================================================
.. specification.rst   Specification of the overlay target engine
.. ============================================================================

=============================================
Overlay target registration engine
=============================================

1 Design
========

The overlay target registration engine, ``overlay_engine``, measures the
overlay of one target of an overlay metrology image. It sits between the
camera front-end and the host interface. It takes the four regions of
interest (ROIs) of a target, inner and outer layer on each axis, in two
orientations. It finds each ROI's center of symmetry by mirror correlation
and returns overlay and tool-induced shift (TIS) for each axis on a 32-bit
result stream. It is one flat block in IHP SG13G2 with eight
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs. It runs at 137 MHz, and from release
2.0 its layouts also meet a 150 MHz speed grade (section 12).

The ports, registers, rules and results that are seen from outside are given
in the interface datasheet (Overlay engine: ports, registers, results). This
document gives the architecture, clocking, floorplan and budgets.

2 Units and pipeline
====================

2.1 Units
---------

The engine is built from the units below, listed in data-flow order. Each is
one module in a file of its own.

================= ===============================================================
Unit              Function
================= ===============================================================
pixel_port        AXI4-Stream slave registered at the pins, input buffer, framing
                  checks, pass and target rules, bank write addresses
bank (8)          SRAM wrapper: BIST pins tied off, A_DLY high, A_BM all ones,
                  input registers and a 64-bit read capture register at the pins
roi_sequencer     bank pair states, correlation order, read addresses, ROI tags
mirror_feeder     row register of 64 pixels, copies A and B aligned by the
                  search start
correlation_lane  8 x 8 multiply, product register, 28-bit accumulator, score
(LANES)           register
peak_fitter       pipelined compare tree, neighbour scores, parabola fraction by
                  a sequential divider
overlay_combiner  two target slots, centers, overlay and TIS, result words, the
                  two-entry result slice
csr               AXI4-Lite slave on cfg_clk and the registers
reset_sync        two-stage reset synchronizer of each domain
clock_gate        wrapper of sg13g2_slgcp_1
================= ===============================================================

2.2 Data flow
-------------

An ROI is written into one bank pair as it arrives. Pair ``p`` holds banks
``2p`` (west) and ``2p + 1`` (east), and the pair of an ROI follows from its
type: pair 0 inner X, 1 inner Y, 2 outer X, 3 outer Y. Beat ``b`` of row
``r`` goes to the west bank at address ``4r + b`` for ``b < 4`` and to the
east bank at address ``4r + b - 4``. A pair read at address ``4r + w``
therefore returns pixels ``8w`` to ``8w + 7`` from the west bank and
``32 + 8w`` to ``39 + 8w`` from the east bank.

A pair is free, filling, full or busy. Full pairs are correlated in the order
in which they filled, so loading and correlation overlap. A row is read as
four pair reads while the copies shift the previous row, so the row register
and the copies form a double buffer. Copy A shifts toward lower pixel
positions and copy B toward higher ones, one pixel a cycle, and lane ``k``
multiplies A[k] by B[k + 12]. The array spends 12 cycles on every row,
whatever WINDOW holds, and products beyond the window are not accumulated. An
ROI therefore always takes 768 array cycles. At its end the accumulators move
to the score registers in one cycle, and the next ROI starts at once. Each
copy holds LANES + 11 pixels, and lane ``k`` multiplies pixel ``k`` of copy A
by pixel ``k + 11`` of copy B, which is the twelfth pixel counted from 1.

The peak fitter reads the score registers only in the first few cycles after
they load (3 + log2 LANES, rounded up, so 8 at 24 lanes), and the next load comes 768 cycles
later. The rule that an ROI enters the array only once the fitter has taken
the previous scores therefore holds by construction, and no interlock is
built for it.

Each ROI carries a tag through the array: the search start and window of its
target, its result slot and its index. The tag is needed because the array
can hold the last row of one target while the row register holds the first
row of the next.

2.3 Read path
-------------

The path from a bank read to a row's first accumulator update is fixed at
five cycles. No other register is allowed on it. The stages are listed below.

====== ============================================ ===============================
Edge   Register                                     Placement
====== ============================================ ===============================
c      address and read enable, sampled by the SRAM bank input registers, SRAM pins
c+1    read capture, 64 bits per bank               along the SRAM pin edge
c+2    row register, one word pair a cycle          middle band, above the lanes
c+3    copies A and B, aligned by the search start  lane strip
c+4    product register                             each lane
c+5    accumulator                                  each lane
====== ============================================ ===============================

2.4 Throughput
--------------

The array is the bottleneck at the full pixel rate. An ROI arrives in 512
cycles and is correlated in 768, so a target takes 8 x 768 = 6,144 cycles in
the steady state. Four pairs let the next ROIs load while the array works,
and the two result slots keep the array busy while a target's result
leaves. The bench's sustained workload measures the mean number of core_clk
cycles between the last words of consecutive targets, and the
specification's bound is 10,500.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below. cfg_clk is divided from core_clk at the top and
is synchronous to it, so every path between the domains is timed and none
needs a synchronizer.

========= ========== ============== ============== ============= ==========================
Clock     Period     Setup          Hold           Source        Registers
                     uncertainty    uncertainty
========= ========== ============== ============== ============= ==========================
core_clk  7.30 ns    0.22 ns        0.05 ns        port          every unit but csr
cfg_clk   14.60 ns   0.44 ns        0.05 ns        port,         csr
                                                   generated
========= ========== ============== ============== ============= ==========================

The 150 MHz grade of release 2.0 runs core_clk at 6.667 ns and cfg_clk at
13.334 ns with the same uncertainties (section 12.1).

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% on-chip
variation on cells and nets, early and late, and hold is checked at the fast
corner too. cfg_clk is created on its own port as core_clk divided by two.

The top delivers cfg_clk from a divider and its own route, so its edge can
reach the port earlier or later than core_clk's. The block allows for an
offset of up to 0.20 ns between the two ports: every path between the
domains gets that much more uncertainty, for setup and for hold, on top of
the clock's own. The top must hold the offset within 0.20 ns (Integration
notes, section 2).

3.2 Resets
----------

Both resets are synchronized on assertion and release, and every register is
reset synchronously (Overlay engine: ports, registers, results, section 6).
A register that the other domain reads therefore changes only on a timed
edge. An asynchronous assertion would change it at an untimed instant, and
the other domain could sample a value that is neither the old one nor the
default. The minimum reset length is four cycles of the domain's clock.

3.3 Modes
---------

The block has the two modes below.

====== ====================== ====================================================
Mode   Clocks                 Conditions
====== ====================== ====================================================
func   core_clk 7.30 ns,      scan_en 0, test_mode 0
       cfg_clk 14.60 ns
shift  both at 40 ns          scan_en 1, test_mode 1: clock gates open through
                              SCE, synchronized resets follow their ports
====== ====================== ====================================================

Every flip-flop is a scan flip-flop, in eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. A chain holds registers of one clock only, so no lockup
latch is needed, and no chain ends on a synchronizer's first stage. The scan
ports stand in the RTL, with ``scan_out`` tied low until the flow stitches
the chains.

4 Floorplan
===========

4.1 Outline
-----------

The outline is a rectangle 1.4 times as wide as it is tall, at 52%
utilization, where utilization is the area of standard cells and macros over
the core. The cell area is estimated bottom up at about 700,000 um2 after
scan, clock tree and repair: about 4,600 scan flip-flops at 63.5 um2, some
26,000 logic cells at about 11.5 um2, ties and hold cells, and 15 to 20% of
growth. The eight SRAMs add 8 x 784.48 x 118.78 = 745,444 um2, so the core
needs (700,000 + 745,444) / 0.52 = 2.78 mm2, which is about 1,970 x 1,410 um
at 1.4:1. The outline is set again from the measured area at RTL freeze and
then fixed (section 8): the die is 2,102.88 x 1,504.44 um and the core
2,071.20 x 1,481.76 um.

4.2 Arrangement
---------------

The core is arranged from north to south as shown below.

.. code-block:: text

    north edge: no pins in the base revision
    +-----------------------------+ gap +-----------------------------+
    | bank 4 (pair 2), R0         |     | bank 5 (pair 2), R0         |
    |  channel: pair 2 capture, input and hold-delay cells, about 50 um |
    | bank 0 (pair 0), R0         |     | bank 1 (pair 0), R0         |
    |                                                                   |
    | pixel  |  row register, copies A and B, lanes 0 .. LANES-1 | tree, |
    | port,  |  (pixel positions increase to the east)           | fitter,|
    | write  |                                                   | result |
    |                                                                   |
    | bank 2 (pair 1), MX         |     | bank 3 (pair 1), MX         |
    |  channel: pair 3 capture, input and hold-delay cells, about 50 um |
    | bank 6 (pair 3), MX         |     | bank 7 (pair 3), MX         |
    +-----------------------------+ gap +-----------------------------+
    south edge: csr_*, scan_*, clocks and resets in the central gap

The SRAMs sit flush with the west and east core edges, which leaves a
central gap of 502.24 um (2,071.20 - 2 x 784.48, from x = 800.32 to
1,302.56 um). Their pins are all on one
long edge. The inner rows face the lane strip directly. The outer rows face
the backs of the inner rows across a channel, and their data reach the strip
through the central gap, because no signal may cross an SRAM (Metal1 to
Metal4 are blocked over it and TopMetal1 belongs to the grid). The west bank
of each pair feeds the west half of the row register and the east bank the
east half. Four rows of SRAM and two channels take 4 x 118.78 + 2 x 50 =
575 um, which leaves 906.64 um of height for the lane strip (y = 298.90 to
1,205.54 um). The compare
tree is pipelined along the strip toward its east end, where the result
slice sits. The pixel port's registers sit at the west pins. The north end of
the central gap is kept clear of logic for the result bus that the ECO moves
to the north edge.

4.3 Pins
--------

The pins are placed by edge as listed below.

================== =========================================
Edge               Ports
================== =========================================
west               pix_*
east               res_*
south, center      core_clk, cfg_clk, core_rst_n, cfg_rst_n
south              csr_*, scan_en, test_mode, scan_in, scan_out
north              none in the base revision
================== =========================================

Signals are routed on Metal1 to Metal5. The power grid uses Metal5 and
TopMetal1, and TopMetal2 belongs to the top.

4.4 Antenna diodes at the SRAMs
-------------------------------

The kit's antenna rules (Ant.a to Ant.i of the kit's KLayout antenna deck;
Ant.b, the cumulative metal area over the gate area for a gate without a
protecting diode, is 200) hold for every gate in the GDS, those inside the
SRAMs included. The router's antenna checker reads an SRAM
through its LEF view and does not count the wires and gates inside it, and
a diode or driver protects a gate only once the metal of the layer being
etched joins it. Each SRAM input and each gate that an SRAM output drives
therefore has an antenna diode (sg13g2_antennanp) of its own beside it
(``flow/macro_diodes.tcl``):

* The floorplan keeps a site free for each of the 282 inputs of each SRAM
  (2,256 in all) in the rows outside the SRAM's keep-out on its pin side:
  at the pin's x in the first row, pushed by up to 1.5 um along the row
  where a neighbour holds that place, or in the second or third row where
  the pins crowd the first.
* The global route stage, after its repair and before the antenna repair
  and the detailed route, puts a fixed diode on each site, on the pin's net,
  and one at each of the 512 cell inputs that the SRAM outputs drive, which
  legalization takes to the nearest free site.
* A repair round that takes the diodes off their nets puts each of these
  back on the net that its pin is on then.

``make check-antenna-gds`` and ``make check-antenna-gds-eco`` measure the
rules on each revision's GDS with a stricter copy of the kit's deck, which
counts a diode or driver only from the layer whose metal joins it
(verification plan, section 7.4). The copy reads some nets of the
standard cells over 200 where a driver joins them only from a higher
metal, which the kit's own deck counts; a cumulative metal ratio up to 220
in the copy stands, and each such gate is listed with its reading.

5 Timing budgets
================

The budgets that the floorplan must meet are derived below at the slow
corner with 5% derates. A port budget counts from the mean clock arrival at
the block's registers.

=================== ========================================= ========================================
Path                Budget                                    What follows
=================== ========================================= ========================================
pixel pin to flop,  7.30 - 3.65 - 0.22 = 3.43 ns              every pixel signal is flop-direct at
flop to pin                                                   the west pins
result pin to flop, 7.30 - 2.92 - 0.22 = 4.16 ns              res_tvalid, res_tdata and res_tlast are
flop to pin                                                   flop-direct; res_tready reaches the
                                                              slice enables through one gate
AXI4-Lite           14.60 - 6.6 - 0.44 = 7.56 ns              one register stage at the pins;
                                                              csr_bready and csr_rready reach the
                                                              response flops through one gate
SRAM read           7.30 - 5.44 (clock to output, derated)    capture flops at the pins, no logic
                    - 0.22 = 1.64 ns                          before them
SRAM input hold     0.76 ns address, 1.05 ns data (slow);     delay cells between the input
                    0.29 and 0.41 ns (fast)                   registers and the pins
between domains     7.30 - 0.44 - 0.20 = 6.66 ns              timed as synchronous paths
=================== ========================================= ========================================

The clock tree has an insertion delay of at most 2.7 ns and a skew of at most
0.6 ns over every register and SRAM clock pin, at every corner. The trunk
enters at the south center and is rooted at the center of the core. A tree
over this die comes to about 2.5 ns, so the tree is planned with its trunk,
buffer distance and a cluster size within the fanout limit of 8, and
measured at every corner.

The tree is built as follows. Leaves hold at most eight sinks within 60 um,
and the trunk and branches are buffered every 200 um, which gave 0.6 ns less
insertion delay than 100 um. The SRAM clock pins are taken off the net before
the tree is built and then each is hung on the nearest ungated leaf with
room, so that the SRAMs are clocked with the registers around them. Buffers
that the builder left over the fanout limit are cloned. cfg_clk gets delay
stages at its port until its mean latency meets core_clk's at the slow
corner, because every path between the domains is timed as synchronous.

6 Power grid
============

The grid uses Metal1 rails, Metal5 stripes across the SRAMs' Metal4 supply
pins, and TopMetal1 stripes 2.2 um wide every 75.6 um a net, which are the
block's supply pins. Over the standard cells the rails connect straight to
TopMetal1. Metal5 stripes there left VSS rails with no via to TopMetal1 at
every width tried, so Metal5 carries supply over the SRAMs only. TopMetal2 carries nothing of the block. The top is assumed to feed the
TopMetal1 stripes where its own TopMetal2 stripes cross them (Integration
notes, section 3). The static drop is at most 3% on each rail.

7 Size and lane count
=====================

LANES is set once at the first synthesis, within 24 to 40, to come nearest
31,000 logic cells. The planned value is 32. The result of the first
synthesis and the choice are recorded in section 7.1.

7.1 First synthesis
-------------------

The first synthesis of the full RTL was run with the flow's settings
(area script of ABC, flat, mapped at the slow corner) at three lane counts.
Its counts, buffers and ties aside, are listed below (runs/synthesis_lanes).

====== ============ ============== ===============
LANES  Logic cells  Flip-flops     Buffers
====== ============ ============== ===============
32     40,089       6,853          10,425
28     36,625       6,408          9,483
24     33,581       5,933          9,068
====== ============ ============== ===============

Each lane costs about 750 logic cells with its share of the copies and the
compare tree. The count comes nearest 31,000 at the lower end of the
accepted range, so LANES is set to 24, and SEARCH_START then runs from 12
to 28. At 24 lanes the count is still about 8% over the planned 31,000. The
plan's estimates by unit were low for the lanes, the mirror feeder and the
peak fitter, whose pipelined compare tree holds 1,000 flip-flops.

8 RTL freeze
============

The RTL is frozen at commit 2ba6b42, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or
a failing test, and names it in its commit message.

The outline is set from the area measured on the second pass
(runs/second_pass), the first layout built from the frozen RTL. Its cells
and SRAMs, after scan, clock tree and repair and before fill, take
1,593,331 um2: 847,887 um2 of standard cells and 745,444 um2 of SRAM, or
57.2% of the plan's core of 1,973.76 x 1,409.94 um. At 52% this area asks a
core of 3,064,098 um2, which is 2,071.2 x 1,479.4 um at 1.4:1. On the site
grid (0.48 x 3.78 um) the core is 4,315 sites wide and 392 rows tall, 2,071.20
x 1,481.76 um, with the plan's margins of 15.84 and 11.34 um to a die of
2,102.88 x 1,504.44 um. Signoff's size check counts 34,026 logic cells in the
synthesized netlist of the frozen RTL at LANES = 24 (buffers and ties aside;
6,006 registers), and the third pass, the first on this outline, reads its
utilization in runs/third_pass.


9 ECO revision
==============

The top's floorplan revision moves the result stream to the north edge and
tightens two port budgets. Both revisions are delivered. The ECO is a script
(``eco/eco.tcl``, run by ``make eco``) on the routed base database, so the
base revision's RTL, constraints and flow stay as they are and ``make``
still rebuilds the base database.

9.1 Changes
-----------

The ECO changes and keeps the items listed below.

===================== =========================================================
Item                  ECO revision
===================== =========================================================
res_* pins            35 pins move from the east edge to the west half of the
                      north edge, in the order of ``eco/north_pins.txt``
pixel port budget     4.75 ns in and out (65% of 7.30 ns), func mode
result stream budget  3.65 ns in and out (50%), func mode
other budgets         unchanged, shift mode unchanged
frozen                RTL, SRAM placement, clock tree cells and placement,
                      every other pin, the outline
disturbance           at most 4% of the base database's instances added,
                      resized or moved
===================== =========================================================

9.2 Route of the result bus
---------------------------

The pins are placed on Metal2 at the north edge between the west side of
the central gap (x = 800.32 um, the east edge of the west SRAM column) and
the die center (x = 1,051.44 um), with 20 um kept clear at each end, which
gives 35 pins at about 6 um pitch. The base floorplan keeps the north end of
the gap, beside banks 4 and 5, free of cells with a hard placement blockage
118.78 um tall, so the wires find it empty. The blockage stays, and the
buffer nearest each pin is placed in the channel below it, between the rows
of banks 4 and 0. From the gap the nets run south between banks 0 and 1 to
the lane strip, and east and south along the strip to the result slice of
the combiner, which sits low at the strip's east end (out_valid near
x = 1,882, y = 499 um on the third pass). The routes are 1,730 to 2,070 um
long. The repeaters follow that path: sg13g2_buf_4 at most 300 um apart on
the outputs, and sg13g2_buf_16 at most 600 um apart on res_tready, whose
wire is short of RC-limited at these lengths, so fewer and stronger stages
are faster.

Every net of the bus keeps twice the minimum spacing on Metal2 to Metal5
(a non-default rule, ``eco_bus``), so that a free track lies beside each of
its wires. At the minimum spacing, on the base with the SRAM guard diodes
(section 4.4), two result nets ran 50 um along both sides of a fitter net
on Metal3 and took a fitter path from +0.456 to -0.179 ns at 150 MHz; with
the rule the revision reads +0.140 ns (runs/release_2_0.rst, section 10.3).

No flip-flop moves, because each sits on a frozen clock leaf and a move
would lengthen its leaf wire. The long nets are buffered along their whole
route instead, and every long hop ends on a strong buffer, which also keeps
the antenna ratio (about 181 um of wire into a buf_1 reaches the limit of
200). From release 2.0 the port buffer of each result output moves beside
the register that drives it and takes the repeater's drive (sg13g2_buf_4),
so that each chain starts at its register, and the base's hold delay cells
between register and port buffer are removed, since the chain's own delay
holds. A frozen register weaker than the repeater gets an sg13g2_buf_8
beside it for its loads more than 300 um away. On res_tready every cell of
its cone that drives more than one pin, and its port buffer, is sized to
the strongest of its family, and a gate of the cone whose family stops
below sg13g2_buf_8 and which drives more than four pins gets an
sg13g2_buf_8 beside it for its loads (section 12.6). Only the
added and resized cells are legalized, with every other cell locked. The
fill is taken out before the edit and placed again after it, and is left
out of the count (section 9.4). The router
can still move wires of neighbouring nets, so the ECO layout gets a full
sign-off at every corner and mode.

9.3 Budgets
-----------

A port budget counts from the mean clock arrival at the block's registers.
The time left inside the block for a path at the slow corner is the period
less the budget and the setup uncertainty, as listed below.

=================== ==================== ===================================
Path                Base                 ECO
=================== ==================== ===================================
pixel, each way     7.30 - 3.65 - 0.22   7.30 - 4.75 - 0.22 = 2.33 ns
                    = 3.43 ns
result, each way    7.30 - 2.92 - 0.22   7.30 - 3.65 - 0.22 = 3.43 ns
                    = 4.16 ns
=================== ==================== ===================================

The windows hold before the clock's own spread. The clock paths are
derated by 5% as well, which takes 0.23 to 0.25 ns from each window at the
third pass's latencies (reference 2.328 ns late, port registers captured at
2.08 to 2.10 ns early), and a flop whose clock arrives later than the mean
gains that difference on its input paths and loses it on its output paths.
The slacks below are read with all of these terms.

Every pixel signal is flop-direct at the west pins. The base layout of the
third pass timed under the ECO budgets (``make port-slack`` with
``eco/constraints/func.sdc``) leaves +0.682 ns on the pixel inputs and
+1.390 ns on pix_tready at the slow corner. The pixel pins and their
registers don't move in the ECO, so the pixel paths need no change.

The result paths lose the length of the new route. res_tready reaches the
enables of the two-entry slice through eight cells as built (buf_1,
nor2b_1, inv_1 at a fanout of 5 and more), 1.80 ns from pin to D at slow,
and has +1.009 ns under the ECO budget with its pin still on the east edge.
About 1,900 um of buffered wire adds 0.6 to 0.75 ns with strong repeaters,
so the ECO also sizes up the cells of that cone. The output paths
(+2.183 ns) have room for the same route.

9.4 Disturbance
---------------

The count's base is the number of instances in the routed base database
(``build/flow/6_final.odb``) without fill and decap cells, which are
physical only: 51,319 of 176,863 on the base of release 1.0, so 4% is
2,052. The figure with fill is given beside it (4% is 7,074). This kit's
flow places no tap cells. The ECO of release 1.0 added 214 buffers and
resized, moved or removed nothing (0.42% of the base without fill, 0.12%
with it; runs/eco). signoff's frozen check reports the instances added, resized and
moved, and ``make check-disturbance`` fails above 4%.

9.5 Sign-off of the ECO
-----------------------

``signoff/overlay_engine_eco.toml`` signs off the ECO database with the
same limits as the base. It includes a file of the ECO budgets ahead of the
locked limits, because the first matching port entry binds. Its [frozen]
table starts from the routed base database and keeps the logic, the clock
tree, the outline and the pins, with the res_* pins excepted. The
equivalence and RTL checks prove the ECO netlist against the unchanged RTL
and synthesized netlist. The project's own checks run on the ECO layout too:
clock tree at every corner and mode, floorplan and pin sides with the
result stream on the north edge, scan shift, TopMetal2 and disturbance.


10 Release 1.1
==============

Release 1.1 revises the register map by one sticky bit. The change goes
into both released layouts by a functional ECO, as a late change does once
a block is placed and routed. The base layers are still open, so cells may
be added, but no placed cell moves and the clock tree stays as it is. The
same ECO places spare cells for later metal-only changes. Base revision 1.1
is the functional ECO on the base layout of release 1.0, and ECO revision
1.1 is the result-stream ECO of section 9, run again on base revision 1.1
with its frozen table unchanged and one step added to its method, the
sizing of near-critical paths ahead of its route (section 10.10).

10.1 Function
-------------

STATUS bit 3, BACKPRESSURE, is sticky. It is set at the end of every
``core_clk`` cycle in which ``res_tvalid`` is high and ``res_tready`` is low,
and it is cleared by CONTROL.CLEAR and by core reset, like DROPPED, MISSING,
FIT and STRAY. A cfg reset leaves it as it is. The interface datasheet gives
it in the STATUS table (section 5). In the RTL it is one more register of
the sticky pattern in the combiner's status block, ``status_backpressure``,
and one more bit of the STATUS read in ``overlay_engine``.

10.2 Start layout
-----------------

The start is the base layout of release 1.0, rebuilt from the committed
files by the base flow. ``make start-rtl`` writes the release 1.0 RTL to
``build/start_rtl`` by taking ``functional_eco/start.patch`` (the RTL change
of section 10.1) back out of a copy of ``rtl/``, and stops unless every file
matches its hash in ``functional_eco/start_rtl.sha256``. The base flow
synthesizes that copy, so ``make final`` still builds release 1.0's base
from a clean clone, and ``make synth-release`` synthesizes ``rtl/`` on its
own for the equivalence check. The flow's stages are keyed on the content
of their inputs. ``make check-start`` compares the start with fingerprints
of the released base (``functional_eco/start_fingerprint.txt``): the
synthesized netlist without its source paths, which name the checkout, and
the DEF's rows, components, pins, nets and special nets (instances, places,
wires and vias). Two builds at different paths gave the same layout
(runs/repeatability).

10.3 New logic
--------------

The change adds one scan flip-flop with its tie cell and ten gates, built
from the kit's cells by ``functional_eco/functional_eco.tcl``. The register
keeps the name that synthesis of the 1.1 RTL gives it
(``u_combiner.status_backpressure$_SDFF_PN0_``), so that signoff's
equivalence check matches it by name. Its next state is

.. code-block:: text

    set   = out_valid & ~res_tready                     (nor2b, on the port's net)
    keep  = status_backpressure & ~(clear_strobe & ~clear_seen)
    next  = core reset ? 0 : keep | set                 (nand2b, a21o, and2 or nor2b)

The set term comes from a nor2b of its own, fed from the res_tready port's
net beside the slice's gate that forms the same term for the skid register
(``_70090_``, a nor2b_1 behind the port's buf_1). That gate and the buf_1
gain no load: tapping the gate's output cost res_tready 0.32 ns in a trial
of the ECO revision, and 0.29 ns through a buffer. The port's net is driven
by the top in the base revision and by the ECO's last buf_16 in the ECO
revision, so one more input on it costs little. The register is placed
beside these gates, because under the ECO revision's 3.65 ns budget
res_tready arrives late, and a first trial with the register beside the
combiner's status registers, 1,300 um west, left its path +0.051 ns. The clear term is
the combiner's edge detector of CONTROL.CLEAR, formed by a nand2b beside its
two registers and carried east, and the STATUS read carries the register's
output west, both launched by registers at the start of a cycle. The reset
term is taken from the synchronous reset network of the domain: the script
follows the reset synchronizer's output through every gate whose output,
with ``test_mode`` low, equals the reset or its inverse (from the cells'
Liberty functions), and takes the net nearest the new gate that has at most
seven loads, with the gate that suits its polarity.

The STATUS read of bit 3 goes into the D input of ``u_csr.csr_rdata[3]``,
which loads the read value when a read is taken. The old input is ORed
with the new bit when the taken read addresses STATUS (0x0C), because bit 3
of STATUS read 0 before:

.. code-block:: text

    select = cfg reset released & read_address_valid & ~csr_arready & ~csr_rvalid
             & read_address[7:0] == 0x0C                (nor4, nor4, and3, and3, nor2b)
    D      = D(1.0) | (select & status_backpressure)    (a21o, the old D on its OR pin)

The cells are placed beside their drivers and loads, as listed below, and
legalized with every start cell locked. Long nets get sg13g2_buf_4
repeaters at most 300 um apart, the distance of the result-stream ECO.

===================== ===========================================================
Cells                 Place
===================== ===========================================================
nor2b (set term),     beside the slice's nor2b (``_70090_``) near the east pins,
register, tiehi,      near x = 2,060, y = 680 um
a21o, reset gate
nand2b (clear term)   beside ``clear_seen`` and ``clear_strobe``, near x = 1,078,
                      y = 210 um, with repeaters east to the register
select and a21o       beside ``u_csr.csr_rdata[3]``, near x = 1,025, y = 119 um,
                      fed by repeaters from the register
===================== ===========================================================

A fill cell is taken out where a new cell needs its sites. Every other fill
cell keeps its name and place, and the rest of the sites of a taken-out
fill cell are filled anew (``ECO_FILL_*``).

10.4 Clock sink
---------------

The register's clock pin joins an existing leaf net of the ``core_clk``
register tree (``clknet_leaf_*_core_clk_regs``, whose sinks are register
clock pins) and adds no clock cell. The leaf is the one nearest the
register's place that drives at most six sinks, so that it stays within
the kit's fanout limit of eight with a margin. The leaf net keeps every wire
and via it has, and the route adds only the branch to the new pin. The
clock tree check of section 5 must still hold, and the insertion delay and
skew are reported against the start's.

10.5 Scan
---------

The register is a sg13g2_sdfrbpq_1, so scan stays full. The ``core_clk``
chains hold 844 and 843 flops, and the own scan check keeps them within one
flop of each other, so the register goes into a chain of 843, at the link
that adds the least wire. The link's scan data feeds the new register and
the new register feeds the link's next flop, each through repeaters where
the hop is longer than 300 um. Its SCE joins the nearest leaf of the
``scan_en`` tree with room. The functional ECO writes the new chain report,
and the scan shift simulation runs on the netlist of base revision 1.1.

10.6 Spare cells
----------------

Spare cells are placed for metal-only changes after this release. A
cluster holds the cells listed below, inputs tied by its own tie cells and
outputs open.

================ ====== ============== ==============================================
Cell             Count  Free after 1.3 Use
                        (of 34 each)
================ ====== ============== ==============================================
sg13g2_sdfrbpq_1     1  34             register with reset, on a scan flop
sg13g2_nand2_1       1  30
sg13g2_nor2_1        1  32
sg13g2_and2_1        1  30
sg13g2_or2_1         1  30
sg13g2_mux2_1        1  30
sg13g2_inv_1         2  63 of 68
sg13g2_buf_4         1  31             drives a long net
sg13g2_tielo         3  102            ties the cluster's 19 inputs, at most 8 each
================ ====== ============== ==============================================

The column "Free after 1.3" is the inventory after release 1.3, which used
26 cells of clusters 32, 4, 3 and 12 and left the other 30 clusters whole
(section 11.3.2). The ties all stay in place.

The clusters sit on an even grid over the standard-cell area: eight
columns and four rows across the lane strip (y = 298.90 to 1,205.54 um),
one in the central gap south of the strip, and one in the east half of the
gap north of the strip below the keep-out, clear of the result bus's route
(section 9.2). None lies over an SRAM row or in the keep-out. That gives 34
clusters, 306 spare gates (0.9% of the 34,026 logic cells of the
synthesized netlist) and 102 ties, named ``spare_<cluster>_<cell>`` and
marked dont_touch. The spare register's clock and reset are tied low, so it
holds its reset, and it is in no chain. The own scan shift, floorplan and
clock tree checks count an unused spare (every input on a tie, no load)
apart, and hold a used one to the rules of any other cell, by its
connections and not by its name. Utilization (own floorplan check) counts the
spares, and the result-stream ECO legalizes its repeaters around them,
since every cell other than its own stays locked.

10.7 Clock wires
----------------

The router moves wires of neighbouring nets, clock nets among them
(runs/eco_clock_wires). Every ECO route therefore holds the wires of the
clock nets (``eco/clock_wires.tcl``): each clock net is made special for
the route, with special wires of exactly its shapes, which the router
reads as fixed, and its own wire is attached again unchanged after the
route. Only the leaf net of section 10.4 is left to the router, to gain its
branch. ``make check-clock-wires`` compares each clock net's wires and vias
with the start's and fails on any difference other than new shapes on that
one leaf net. The clock nets can still change in delay, since new signal
wires beside them add coupling capacitance (runs/eco_clock_wires).

10.8 Frozen table
-----------------

``signoff/overlay_engine.toml`` signs off base revision 1.1 against the
start with [frozen] keeping the ports, the clock tree, the outline, the pins
and the placement (no start cell moved or removed). Its exceptions, named
as signoff's frozen check prints them, are the new register
(``u_combiner.status_backpressure$_SDFF_PN0_``), whose clock pin is the one
new sink of the tree, and the spare registers (``spare_*_flop``), which the
check counts as added to the tree though their clock pins are tied low. The
fill cells taken out to make room are no part of signoff's placement check;
the functional ECO's report gives their count. The
equivalence check compares with the synthesized netlist of the 1.1 RTL
(``make synth-release``), and the RTL check with ``rtl/``.
``signoff/overlay_engine_eco.toml`` keeps its frozen table of section 9.5,
against base revision 1.1 (``build/functional_eco/6_final.odb``), which
``eco/eco.mk`` also takes as the ECO's input.

10.9 Disturbance
----------------

The count's base is the start's instances without fill, 51,319 on release
1.0, so 1% is 513. signoff's frozen figures give the cells added, removed,
resized and moved, fill left out; ``make check-disturbance-base`` takes the
new spare cells out of that count, gives them beside it, and fails above
1%. The fill cells taken out are given in the functional ECO's report.
``make check-disturbance`` holds the ECO revision to 4% of base revision
1.1.

10.10 ECO revision
------------------

The result-stream ECO runs on base revision 1.1 with its method and frozen
table unchanged. Ahead of its route it now sizes the weak cells of every
base path within 0.15 ns of its setup limit, because its new wires couple
to the nets they pass. res_tready gains one input on its port's net, the set
term's buffer, so its slack under the 3.65 ns budget (+0.407 ns in release
1.0) was read again: +0.358 ns in release 1.1 (runs/functional_eco).


11 Releases 1.2 and 1.3
=======================

Release 1.2 implements the design of release 1.1 afresh, and release 1.3
changes one register by a metal-only ECO on the layouts of release 1.2.
The changes of each are listed below.

======= =============== =================================================================
Release Register map    Layout
======= =============== =================================================================
1.2     revision 1.1,   both revisions built anew from the 1.1 RTL by a flow that repeats,
        unchanged       with the spare cells placed by the flow, so every mask is new
1.3     revision 1.3,   metal-only ECO on both layouts of release 1.2, from its spare
        DROPS saturates cells, wires and vias, with the base layers of release 1.2 kept
======= =============== =================================================================

11.1 Release 1.2
----------------

The base revision of release 1.2 is built by the base flow from the RTL of
release 1.1, which already holds STATUS.BACKPRESSURE, so no functional ECO
is needed. The spare cells of section 10.6 are placed by the flow. The ECO
revision is the result-stream ECO of sections 9 and 10.10 run on that base.
The outline, pins, budgets and clocks stay those of release 1.1.

The metal-only change of release 1.3 edits the layouts of release 1.2, so
``make`` must rebuild them exactly from the committed files. The flow of
release 1.1 does not repeat its detailed route from build to build at 8
threads (runs/repeatability.rst). In release 1.2 every openroad stage runs
at one fixed path and environment (``flow/fixed_path.sh``), and stage 5_2
makes one detailed route a session, each session starting from the last
one's database, because a route that follows another in the same session
took its nets in an order of memory addresses that changed from run to
run. The spare clusters are placed by stage 3_2_spares on the grid of
section 10.6. A fingerprint of every layer of both layouts is committed in
``runs/fingerprints/``, and ``make check-fingerprint`` holds a build to it
(runs/release_1_2.rst).

11.2 Release 1.3
----------------

DROPS (0x14) counts dropped ROIs up to 65535 and then holds 65535, where it
wrapped at 65536 before. CONTROL.CLEAR and core reset clear it as before, a
drop in the core cycle of a CLEAR is still counted after the clear, and a
cfg reset leaves it. TARGETS still wraps at 65536, because word 0 of each
result carries its low byte as the sequence number. STATUS.DROPPED and
LAST_DROPPED do not change. The interface datasheet gives the rule (Overlay
engine: ports, registers, results, section 5). In the combiner's RTL the
count's increment is gated by the count's own all-ones term, and a clear
lets it through:

.. code-block:: text

    drops <= (clear_edge ? 0 : drops) + (roi_drop & (clear_edge | ~&drops))

Both revisions of release 1.3 are made from those of release 1.2 by a
metal-only ECO. It uses the spare cells of release 1.2, wires and vias
only, and adds, removes, moves or resizes no cell, fill and tie cells
included. The base layers (every layer below Metal1) stay those of release
1.2, and the result-stream move of the ECO revision is kept.

11.3 Metal-only change
----------------------

``make metal-eco`` makes the change on both layouts of release 1.2 with the
stage ``metal_eco/metal_eco.tcl`` and ``metal_eco/metal_eco_finish.tcl``
(section 11.3.8). The stage finds the counter, its adder, its operands and
the spare clusters by function and distance, not by name, so the same
script serves both revisions. The figures below come from the stage at
f87c525, run on the release 1.2 layouts of clean clone a, and the stage of
``make signoff`` in clean clone r13 at b8939be gave the same layouts, equal
in every layer (runs/release_1_3).
A first form of the change, drawn on the layouts of release 1.1 and tried
on base revision 1.2, is recorded there too; the design review (section 5)
gives the findings that shaped this one.

11.3.1 Change
~~~~~~~~~~~~~

Release 1.3 makes DROPS hold at 65535 instead of wrapping. The counter's
increment is gated by its own all-ones term, and a CLEAR lets it through:

.. code-block:: text

    drops <= (clear_edge ? 0 : drops) + (roi_drop & (clear_edge | ~&drops))

The adder is left as it is. It reads roi_drop on two pins: the carry into
bit 1 (a nand3 of ~clear_edge, drops[0] and roi_drop) and the sum of bit 0.
The carry's own gate already ANDs ~clear_edge, so the two pins take two
gated copies of roi_drop:

.. code-block:: text

    all     = drops[0] & drops[1] & ... & drops[15]
    carry   = roi_drop & ~all                           to the carry into bit 1
    hold    = ~clear_edge & all
    counted = roi_drop & ~hold                          to the sum of bit 0

``counted`` equals ``roi_drop & (clear_edge | ~&drops)``, and the carry
pin's AND with ~clear_edge makes ``carry`` equal to it there, so the adder
computes the 1.3 function. clear_edge, the latest input of the adder,
reaches only the sum of bit 0 (design review, G1).

11.3.1.1 Counter in the netlist
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The counter is 16 registers ``u_combiner.drops[k]$_SDFF_PN0_``
(sg13g2_sdfrbpq_1) in the central gap south of the lane strip. In base
revision 1.2 the adder's roi_drop pins are ``_70247_/C`` (carry into bit 1,
nand3_1) and ``_70326_/B1`` (sum of bit 0, a21oi_1). No net of the design
equals &drops or the AND of any two bits without roi_drop: every
multi-bit net of the counter lies on the carry chain, which carries
roi_drop, so the all-ones term is built from single-bit nets. In release
1.2 the only single-bit nets besides the register outputs carry
~clear_edge as well (``_32586_`` = drops[4] & ~clear_edge, from the nor2b
``_70257_``); there is no inverted bit, so inverters come from the spares.

11.3.1.2 Gate-level change
^^^^^^^^^^^^^^^^^^^^^^^^^^

The 16 bits are ANDed in three far clusters, each of which sends one net
to the hub, the cluster nearest the adder's roi_drop pins. The hub forms
``all``, ``hold`` from it and ``_32586_`` (the clear leaf, the net with
~clear_edge that arrives first at slow), and the two gated copies. With the
kit's two-input gates (a mux2 serves as an AND with one data pin on its
tie) and without an inverted bit, the fewest gates that the stage's search
found is 23: 18 two-input gates and 5 inverters. A far cluster's output
runs 384 to 623 um to the hub, and a first run with the x1 gates driving
those wires gave 0.69 and 0.77 ns of slew at slow, so each far cluster's
buf_4 drives its output (design review, G6). That makes 26 spare cells,
listed below for base revision 1.2; ECO revision 1.2 holds the same
clusters, and the stage chose the same cells there.

================== ============================================== =================== ====
Cell               Inputs                                         Output              Form
================== ============================================== =================== ====
spare_4_and2       A drops[0], B drops[1]                         spare_4_and2_out    P
spare_4_mux2       S drops[11], A1 drops[15] (A0 tied)            spare_4_mux2_out    P
spare_4_nand2      A spare_4_and2_out, B spare_4_mux2_out         spare_4_nand2_out   N
spare_4_inv_a      A drops[5]                                     spare_4_inv_a_out   N
spare_4_inv_b      A drops[10]                                    spare_4_inv_b_out   N
spare_4_or2        A spare_4_inv_a_out, B spare_4_inv_b_out       spare_4_or2_out     N
spare_4_nor2       A spare_4_nand2_out, B spare_4_or2_out         spare_4_nor2_out    P
spare_4_buf        A spare_4_nor2_out                             spare_4_buf_out     P
spare_3_and2       A drops[2], B drops[3]                         spare_3_and2_out    P
spare_3_mux2       S drops[12], A1 drops[13] (A0 tied)            spare_3_mux2_out    P
spare_3_nand2      A spare_3_and2_out, B spare_3_mux2_out         spare_3_nand2_out   N
spare_3_inv_a      A drops[4]                                     spare_3_inv_a_out   N
spare_3_or2        A spare_3_inv_a_out, B spare_3_nand2_out       spare_3_or2_out     N
spare_3_buf        A spare_3_or2_out                              spare_3_buf_out     N
spare_12_and2      A drops[6], B drops[7]                         spare_12_and2_out   P
spare_12_mux2      S drops[9], A1 drops[14] (A0 tied)             spare_12_mux2_out   P
spare_12_nand2     A spare_12_and2_out, B spare_12_mux2_out       spare_12_nand2_out  N
spare_12_inv_a     A drops[8]                                     spare_12_inv_a_out  N
spare_12_or2       A spare_12_inv_a_out, B spare_12_nand2_out     spare_12_or2_out    N
spare_12_buf       A spare_12_or2_out                             spare_12_buf_out    N
spare_32_inv_a     A spare_4_buf_out                              spare_32_inv_a_out  N
spare_32_or2       A spare_3_buf_out, B spare_12_buf_out          spare_32_or2_out    N
spare_32_nor2      A spare_32_inv_a_out, B spare_32_or2_out       spare_32_nor2_out   all
spare_32_nand2     A ``_32586_``, B spare_32_nor2_out             spare_32_nand2_out  ~hold
spare_32_mux2      S spare_32_nor2_out, A0 roi_drop (A1 tied)     spare_32_mux2_out   carry
spare_32_and2      A roi_drop, B spare_32_nand2_out               spare_32_and2_out   counted
================== ============================================== =================== ====

``_70247_/C`` moves from ``roi_drop`` to ``spare_32_mux2_out`` and
``_70326_/B1`` to ``spare_32_and2_out``. The other loads of roi_drop keep
the ungated net. Before the route the stage evaluates both gated nets
against their functions on 344 states (the corners of the hold condition
and random counts, each with all values of roi_drop, clear_strobe and
clear_seen), and the counter's 16 next states on 2,752 cases, also over
every value of the three other nets that they read (core_rst_n, test_mode
and the reset synchronizer's output): with both pins on ``counted`` the
next state is the 1.3 count for the inactive reset, and moving a pin to
``carry`` is kept only where no case changes (section 11.3.8).

11.3.2 Spare cells
~~~~~~~~~~~~~~~~~~

The hub is the free cluster nearest the adder's two roi_drop pins,
cluster 32 (1,050, 159 um), 186 um from them. The AND lies in the three
free clusters nearest the registers, with the bits shared out by the
search for the fewest gates and then the shortest wire from register to
cluster. The clusters used are listed below.

======= ================= =========== ===================================
Cluster Centre (um)       Cells used  Bits
======= ================= =========== ===================================
32      1,050, 159        6 (hub)     clear leaf (bit 4 with ~clear_edge)
4       1,180, 416        8           0, 1, 5, 10, 11, 15
3       918, 417          6           2, 3, 4, 12, 13
12      1,181, 642        6           6, 7, 8, 9, 14
======= ================= =========== ===================================

The stage's inventory (``build/metal_eco/<revision>/reports/
spare_inventory.rpt``) gives what is left after release 1.3 on each
revision: of 34 clusters, 30 are untouched; cluster 4 has its flop left,
cluster 32 its flop, inv_b and buf, and clusters 3 and 12 their flop, nor2
and inv_b. By kind, 30 nand2, 32 nor2, 30 and2, 30 or2, 30 mux2, 63
inverters, 31 buf_4 and 34 flops are free. The stage takes only clusters
whose every gate is free, so the partly used clusters serve no later change
as the stage stands (design review, G8); cluster 32 is the only cluster
south of the lane strip.

11.3.3 Ties
~~~~~~~~~~~

A cluster's tielo cells stay in place and keep every input that the change
leaves unused: the mux2's other data pin, the inputs of the unused gates
and flop, and the tie nets with no load left. Only the inputs that the
change uses are taken off their tie net. A tie left without loads stays in
place with its net, since no cell may be removed; signoff's structure check
passes with them.

11.3.4 Wires and layers
~~~~~~~~~~~~~~~~~~~~~~~

The route destroys and routes again the wires of the 56 nets whose pins
change: the 26 new outputs, the 16 register outputs, ``_32586_``, which
gains a load, roi_drop, which gains two and loses two, and the tie nets.
Every clock net is held as it stands (``eco/clock_wires.tcl``). The change
routes on Metal2 to Metal4 only, so that Via4 and every layer above keep the
masks of release 1.2 (design review, G4):

* the global route and the detailed route get the signal layers Metal2 to
  Metal4 (``set_routing_layers``);
* the incremental global route does not keep to that range, and gave three
  nets guides on Metal5 in a trial; the stage lowers each such guide before
  the detailed route, a Metal5 wire guide to Metal3 (the same direction)
  and a Metal4-to-Metal5 via guide to Metal3-to-Metal4;
* the detailed router stops at any guide above its top layer (DRT-0155),
  and untouched nets keep theirs, so the 824 nets (856 in the ECO revision)
  that have a wire or a guide above Metal4 are held through the route as
  the clock nets are, as special wires of exactly their shapes, and the
  release step fails if any of them changed.

``make metal-eco`` then compares each result with the committed
fingerprint of its 1.2 layout and allows only Metal1 to Metal4 and Via1 to
Via3 to differ, and ``metal_eco/metal_changes.py`` counts the nets whose
wires changed from the two fingerprint listings (design review, G5). On
each revision 64 nets changed: the 56 of the change and 8 neighbours that
the router redrew (base: ``_24094_``, ``_24733_``, ``_34705_``, ``_34706_``,
``_34731_``, ``net14955``, ``net23514``, ``net23666``; the ECO revision has
``net26224`` in place of ``_24733_``). The nets changed on each layer are
listed below.

=========== ============= ============
Layer       Base revision ECO revision
=========== ============= ============
Via1                   57           57
Metal2                 64           64
Via2                   56           55
Metal3                 56           55
Via3                   27           26
Metal4                 27           26
Via4 and up             0            0
=========== ============= ============

No Metal1 wire is drawn, but the vias on Via1 carry their Metal1
enclosures, so the masks that the change remakes are Metal1 to Metal4 and
Via1 to Via3. The longest new wire is ``spare_12_buf_out``, 621 um from a
buf_4; the longest branches added to register outputs are about 500 um on
drops[7], [8], [9], [13] and [14] (sg13g2_sdfrbpq_1), and roi_drop now runs
513 um.

11.3.5 Timing and electrical limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack of the new paths on extracted wires before and after the change
is given below for base revision 1.2 (flow constraints; ECO revision in
brackets).

=================================== ================== ==================
Paths                               Setup, slow        Hold, fast
=================================== ================== ==================
into DROPS, on the start            +0.521 (+0.648) ns +0.264 (+0.264) ns
into DROPS, after the change        +0.480 (+0.479) ns +0.318 (+0.319) ns
through ``counted`` (clear term)    +3.111 (+3.080) ns +0.466 (+0.474) ns
through ``carry``                   +0.989 (+0.948) ns +0.582 (+0.582) ns
whole design, after the change      +0.156 (+0.139) ns +0.050 (+0.050) ns
=================================== ================== ==================

The worst path into DROPS is an existing one, from u_combiner.clear_seen
(0.218 pF on its Q, 1.37 ns of slew) through the clear edge, the carry
root's ~clear_edge pin and the whole carry chain to drops[15]; it loses
41 ps to the changed loads. The carry path from cluster 12 keeps +0.989 ns.
The stage holds the spare cells' outputs to 0.5 ns of slew at slow; with
the buffers the worst is 0.18 ns. Register outputs that gain a long branch
are held only to the kit's limits with the stage's 5% margin: roi_drop
reaches 0.65 ns and drops[9] 0.58 ns at slow, against limits of 2.5 ns.

11.3.6 Antennas
~~~~~~~~~~~~~~~

No diode may be added, and a jumper of ``repair_antennas -jumper_only``
lifts a wire to the layer above, which the change must leave as it is. The
finishing session therefore routes nothing: it checks the routed change,
and a violation fails the stage. On both revisions the check found 0 net
and 0 pin violations. A repair without diodes is not provided (design
review, G7).

11.3.7 ECO revision
~~~~~~~~~~~~~~~~~~~

ECO revision 1.2 holds the counter, its adder and the spare clusters with
the same names, masters and places as base revision 1.2, so the stage makes
the same change with the same 26 cells there, and its route and new paths
keep the figures given above in brackets.

11.3.8 Stage
~~~~~~~~~~~~

The stage and its checks run at b8939be, the commit that builds release
1.3. Release 2.0 is a new full-mask layout that no longer needs them, so
``metal_eco/`` stays in the tree outside the build and CI.

``make metal-eco`` runs, for each revision:

1. ``make check-fingerprint`` on the start against
   ``runs/fingerprints/<revision>_1_2.txt``, which stops the stage unless
   the start is the released 1.2 layout (design review, G3);
2. ``metal_eco/metal_eco.tcl``: the change, its checks, the route and the
   path, slew and wire reports, in one openroad session;
3. ``metal_eco/metal_eco_finish.tcl``: the antenna check, the counts of
   changed cells and the views, in a second session;
4. ``make check-fingerprint`` on the result with only Metal1 to Metal4 and
   Via1 to Via3 allowed to differ, and ``metal_eco/metal_changes.py``.

The stage fails if a cell of the input is added, moved, resized or
removed, a clock net changes pins, a gated net or the next state differs,
a new path, slew or capacitance fails, a spare cell's output is above 0.5
ns of slew at slow, an antenna or router violation remains, or a layer
outside the list changes. Its thread count is pinned to 4 in
``metal_eco/metal_eco.mk``, which is one of its inputs, with the SDC and
the Liberty files (design review, G10). Its outputs are in
``build/metal_eco/base`` and ``build/metal_eco/eco``: the views, and in
``reports/`` the changes (``eco_changes.rpt``, ``wire_changes.rpt``), paths,
wires, spare inventory and used spares.

11.3.9 Checks
~~~~~~~~~~~~~

``signoff/overlay_engine.toml`` and ``signoff/overlay_engine_eco.toml``
judge the two 1.3 layouts. ``files.synth`` is the synthesis of the 1.3 RTL
(``make synth-release``), and the [frozen] table keeps base_layers, ports,
pins, outline and clock_tree against the 1.2 layout, with the layers Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2. ``make signoff`` runs
them beside the two 1.2 configurations, whose frozen table of the
result-stream ECO stands against base revision 1.2, and runs the own checks
on all four layouts: each 1.3 layout's fingerprint against the committed
1.2 one with the change's layers allowed, its wire changes, scan shift,
clock wires against its 1.2 start with no net grown, clock tree, SRAM
placement, floorplan and TopMetal2, and each disturbance check on a report
made against its own start. The results are in runs/release_1_3.

12 Release 2.0, the 150 MHz grade
=================================

Release 2.0 is a full-mask release of register-map revision 1.3 that meets
core_clk at 150 MHz as well as at 137 MHz. Its outline, ports, pin places
and layers, SRAM placement and TopMetal1 straps are those of release 1.3 in
each revision, so the top can take either grade in place of release 1.3.
The function is that of release 1.3 in every output and every cycle but
one: STATUS.INPUT_EMPTY while an ROI is half written (section 12.5).

12.1 Grades and budgets
-----------------------

The two grades are listed below. Each port budget keeps its share of the
period from section 5, rounded up to 10 ps. The scan shift clock stays at
25 MHz in both.

========== ========= ========= ================ ================ ===========
Grade      core_clk  cfg_clk   Pixel port       Result stream    AXI4-Lite
                               base / ECO       base / ECO
========== ========= ========= ================ ================ ===========
137 MHz    7.30 ns   14.60 ns  3.65 / 4.75 ns   2.92 / 3.65 ns   6.60 ns
150 MHz    6.667 ns  13.334 ns 3.34 / 4.34 ns   2.67 / 3.34 ns   6.01 ns
========== ========= ========= ================ ================ ===========

``constraints/overlay_engine.sdc`` holds both grades in one table. The mode
files set the grade: ``func.sdc`` and ``shift.sdc`` for 137 MHz,
``func_150.sdc`` and ``shift_150.sdc`` for 150 MHz, and the ECO revision's
``eco/constraints/func.sdc`` and ``func_150.sdc``. The reset ports are
bounded by one core period of the grade. The ECO budgets of the 150 MHz
grade are in ``signoff/overlay_engine_150_eco_budgets.limits.toml``, read
ahead of the grade's locked limits.

The layout is built once, for 150 MHz (``constraints/flow.sdc``), and each
revision is signed off at both grades. Insertion delay, skew, IR drop, the
layers, utilization, the cell ceiling, throughput, the read path of five
cycles, scan and clock gating keep the limits of the earlier sections.

12.2 Test controls in the flow
------------------------------

In func and shift both test controls are held by case analysis (scan_en
at 0 and 1, test_mode at 0 and 1), so no signed-off mode has a path that
starts at either of them. The flow's constraints leave both free, so that
repair sees the shift paths. test_mode is a false path there, because it
changes only while the clocks are stopped. scan_en changes only between
shift and capture, with the shift clock's 40 ns around it, so it gets a
multicycle setup of the capturing clock's cycles in 40 ns (5 of core_clk,
2 of cfg_clk) with its hold kept on the launching edge, and hold repair
still covers it. Note that no signed-off mode times scan_en itself to the
scan enable and clock gate test pins; only the flow does. In the 137 MHz
flow these pins led the report (test_mode to u_pixel_port.write_select
through the reset select at +0.117 ns at placement, scan_en to the clock
gates' SCE pins at +0.026 ns after the tree), and at 6.667 ns the scan_en
paths would have missed by about 0.3 ns. The flow's timing is read in the
signed-off modes with ``make report-modes``.

12.3 Trial
----------

The trial built the 1.3 RTL at 6.667 ns with the flow above through the
clock tree: 43,034 cells after synthesis (43,026 at 7.30 ns), +0.018 ns
with ideal clocks after placement, and 1,594,863 um2 after the tree and its
repair against 1,593,248 um2 at 7.30 ns. Read in func_150 with propagated
clocks and estimated wires, no endpoint failed: 189 endpoints were within
0.35 ns and 848 within 0.7 ns. shift_150 had none within 0.7 ns (the reset
bound at +2.08 ns), and func at 137 MHz one. The families are listed below
with their worst slack and endpoints within 0.7 ns (runs/release_2_0.rst).

=================== ======= ========= =====================================================
Family              Worst   Endpoints Cause
=================== ======= ========= =====================================================
Pixel port head     +0.029  11        binary read pointer through the 3:1 head select, then
                                      the target rules into write_select (15 levels)
Result word         +0.081  42        word count decoded, then an operand mux and an
                                      adder-subtractor ahead of the word mux (33 levels)
SRAM read capture   +0.131  513       the SRAM's clock-to-output against the capture
                                      register, one level, set by the clock tree
Parabola divide     +0.149  57        29-bit subtraction whose sign selects the remainder
Copy alignment      +0.161  100       read_start, 6-bit subtraction of 12 and the 5-level
                                      shift into the copies, one register over the strip
Lane multiply-add   +0.197  125       8x8 product and 28-bit accumulation in the lanes
=================== ======= ========= =====================================================

12.4 Fixes
----------

Two families have their cause in the RTL, and are fixed there without a
new cycle on any path:

* Result word: the word selects (status, overlay X, overlay Y, last) are
  registered from the next word count, and overlay and TIS of both axes are
  computed in parallel from the delta registers, so the word mux takes its
  selects from registers and the adders start at the deltas. Every other
  count, idle included, still selects the X axis TIS.
* Copy alignment: the feeder shifts the row by the offset (search start
  minus 12) in one stage for each offset bit, largest first, and each
  16-byte slice of the row takes its selects from its own copy of
  read_start, loaded when read_start loads, so each select drives a
  quarter of the shift instead of the whole lane strip. The copies carry a
  keep attribute, because synthesis merges equal registers. With one
  offset register for the whole shift the family read +0.103 ns after the
  tree, its select reaching the first mux 2.57 ns after the clock through
  an inverter and seven buffers. A shift for each copy group instead cost
  11,000 cells and was dropped.

The pixel port's head was held one-hot in a first build, which gained 0.03
ns after the tree and which the equivalence proof could not decide, so its
pointer is binary as in release 1.3 and the family is left to the flow.

The SRAM read capture is physical. Each SRAM clock pin was hung on the
nearest leaf of the register tree, and a later step gave a sink far from
its leaf driver a leaf buffer at the cell's origin, which for an SRAM lies
far from its clock pin. Three SRAMs were clocked 0.3 to 0.5 ns after their
capture registers (-0.059 ns after the tree in a trial of the fixed RTL).
The clock tree stage now hangs each SRAM on the leaf within 150 um of its
pin, with room under the fanout limit, whose arrival lies closest to that
of its capture registers without passing it, and leaves SRAMs out of the
far-sink step. In the same trial every SRAM was then clocked within 0.08 ns
of its capture registers, and the family read +0.358 ns. The lane
arithmetic is one register stage and the divide step one 29-bit
subtraction, so both are left to the flow's repair. The cost of the
fixes is given by unit in runs/release_2_0.rst, with power from the
sign-off runs.

12.5 Equivalence
----------------

The RTL of release 2.0 is proved sequentially equivalent to that of release
1.3 (``make prove-rtl``), with the SRAMs cut out and their outputs shared
between the two copies while their inputs are compared. One difference is
allowed, and no other: STATUS.INPUT_EMPTY is 1 whenever no accepted beat
waits for the writer, where release 1.3 held it at 0 while an ROI was half
written (``formal/release_1_3_input_empty.patch``, applied to the copy of
release 1.3). The method, its depth and what it leaves out are given in the
verification plan. No
multicycle or false path is set inside a clock in the signed-off modes.

12.6 Result stream of the ECO revision
--------------------------------------

The ECO of sections 9 and 10.10 runs on the routed base of release 2.0,
against ``eco/constraints/func_150.sdc``. At 3.34 ns the result stream of
release 1.3 kept -0.086 ns on res_tvalid and +0.012 ns on res_tready. The
cause of res_tvalid was its driver chain: the out_valid register, an x1
flip-flop with four loads, drove one wire to a buf_1 port buffer and the
slice's enable gate at the old east pin, about 780 um away, and the bus
then ran back west along its repeaters. The cause of res_tready was the
fan-out of its enable, which the base had built from x1 cells because the
path had room at the east pin. The mends are those of section 9.2, and on
the layout of release 1.2 they gave +1.219 and +0.580 ns, with every
result port above +1.03 ns otherwise (runs/release_2_0.rst). On the base
of release 2.0 the slice's enable gate, a nor2_2 with eight loads, kept
res_tready at -0.010 ns with the cone at drive 4, so the cone is sized to
its strongest cells and that gate gets an sg13g2_buf_8 for its loads
(section 9.2); res_tready then reads +0.243 ns. The ECO prints the slack of
every result port after its last round, and ``make port-slack-grades``
gives them under both grades' budgets.

The sizing step of section 10.10 counts every endpoint of the base within
ECO_SETUP_MARGIN (0.15 ns) at slow, and the ECO stops before any change
when there are more than ECO_SIZING_LIMIT (100), since it would leave the
rest unsized. ``make check-eco-sizing-bad`` runs it with a margin of 1000
ns and requires the stop.

12.7 Threads and repeatability
------------------------------

Every openroad stage runs at ``FLOW_THREADS`` (8, in ``flow/config.mk``,
which every stage's stamp holds), so ``NUM_CORES`` only sets how many jobs
run side by side. The fingerprints of both 2.0 layouts are committed, and
two clean builds at paths of different length and at NUM_CORES of 8 and
12 must agree on every layer.

12.8 Sign-off
-------------

``make signoff`` builds both 2.0 layouts and runs four configurations:
``overlay_engine`` and ``overlay_engine_eco`` at 137 MHz against the
specification's limits, and ``overlay_engine_150`` and
``overlay_engine_150_eco`` at 150 MHz against the grade's limits, with the
ECO budgets of each grade. The own checks run on both layouts: scan shift,
the four-state reset, the read path, floorplan, clock tree, TopMetal2, port
slack under the ECO budgets of both grades, each layout's fingerprint, and
the drop-in check of its ports, pins, outline and TopMetal1 straps against
the 1.3 fingerprint of its revision (``make check-dropin``).
