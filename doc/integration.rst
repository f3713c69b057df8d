.. ============================================================================
.. integration.rst   Integration notes for the overlay engine
.. ============================================================================

==================================
Overlay engine: integration notes
==================================

1 Block
=======

``overlay_engine`` is a flat hard block in IHP SG13G2, 2,102.88 x 1,504.44 um,
with its signal pins on Metal2 and Metal3 at the block edge and its supply
pins on TopMetal1. It is delivered in two revisions. The base revision is the
routed layout of the specification (Overlay target registration engine,
sections 4 and 5). The ECO revision moves the result stream to the north
edge and tightens the pixel and result budgets (Overlay target registration
engine, section 9). Everything else, the clocks, the supply pins and the
other pins included, is the same in both. Release 1.1 adds STATUS bit 3,
BACKPRESSURE, and spare cells to both revisions by a functional ECO on the
routed base (section 8); pins, budgets and clocks are those of release 1.0.
Release 1.2 builds both revisions afresh, and release 1.3 makes DROPS
saturate by a metal-only change on them (section 9).

Each revision is delivered as GDS, an abstract LEF, Liberty at the slow,
typical and fast corners, the final netlist, SPEF at each RC corner and an
SDC for each mode (section 7).

2 Pins
======

2.1 Base revision
-----------------

The signal pins of the base revision are placed by edge as listed below.
Positions are pin centers along the edge, from the block's lower left corner.

======== ============================================ ========= =====================
Edge     Ports                                        Layer     Span
======== ============================================ ========= =====================
west     pix_tvalid, pix_tready, pix_tdata[63:0],     Metal3    y = 722.82 to
         pix_tlast, pix_tuser[3:0]                              781.62 um
east     res_tvalid, res_tready, res_tdata[31:0],     Metal3    y = 737.94 to
         res_tlast                                              766.50 um
south    csr_* (AXI4-Lite)                            Metal2    x = 820.32 to
                                                                1,036.32 um
south    core_clk, core_rst_n, cfg_rst_n, cfg_clk     Metal2    x = 1,042.08 to
                                                                1,052.64 um
south    scan_out[7:0], test_mode, scan_en,           Metal2    x = 1,067.04 to
         scan_in[7:0]                                           1,083.36 um
north    none
======== ============================================ ========= =====================

2.2 ECO revision
----------------

In the ECO revision the 35 res_* pins leave the east edge and are placed on
Metal2 in the west half of the north edge, on every tenth Metal2 track
(4.80 um apart) from x = 864.00 to 1,027.20 um. The span lies over the north
end of the central gap (x = 800.32 to 1,302.56 um), which is kept free of
logic for the bus, and west of the die center (x = 1,051.44 um). Every other
pin stays where it is in the base revision, so the ECO's pins by edge are
those of section 2.1 with the east row moved north.

The order on the north edge is written from the pin order of the
host-interface block. That order has not been issued, so the ECO's order
rests on an assumption: the host interface's AXI4-Stream sink lists tvalid,
tready, tdata[0] to tdata[31] and tlast from west to east along its south
edge. The north-edge pins follow it, which keeps the control pins together
at the west end. The order must be checked again once the host interface's
pin order is issued.

The order and positions of the north-edge pins, from west to east, are given
in the table below as ``eco/north_pins.txt`` sets them. The positions are
pin centers, read back from the ECO database of release 1.0, where every
pin center lies at y = 1,504.08 um and each pin reaches the north die edge.

========== =============================== ======================
Position   Pin                             x (um)
========== =============================== ======================
1          res_tvalid                      864.00
2          res_tready                      868.80
3 to 34    res_tdata[0] to res_tdata[31]   873.60 to 1,022.40
           (res_tdata[i] at position i+3)  (873.60 + 4.80 i)
35         res_tlast                       1,027.20
========== =============================== ======================

3 Clocks
========

core_clk and cfg_clk must come from one source, with cfg_clk divided by two
and rising with every other core_clk edge. The top must deliver the two
edges to the block's ports within 0.20 ns of each other at every corner.
The block has been timed with that offset as extra uncertainty on every path
between the domains, so an offset above 0.20 ns can break hold on the
paths from core_clk registers to cfg_clk registers. Those paths lie inside
the block and are not in its Liberty view, so the top must check the offset
itself.

Port budgets count from the mean clock arrival at the block's port
registers. The top balances its neighbors to the block's clock tree, whose
insertion delay is at most 2.7 ns.

4 Port budgets
==============

Each budget is the input or output delay that the top may use outside the
block, in functional mode, and applies to both directions of the interface.
The budgets of the two revisions are listed below.

=========================== ============ ============ ==========
Interface                   Clock        Base         ECO
=========================== ============ ============ ==========
pixel stream (pix_*)        core_clk     3.65 ns      4.75 ns
result stream (res_*)       core_clk     2.92 ns      3.65 ns
AXI4-Lite (csr_*)           cfg_clk      6.6 ns       6.6 ns
scan_in[6:0], scan_out[6:0] core_clk     3.65 ns      3.65 ns
scan_en, test_mode          core_clk     3.65 ns      3.65 ns
scan_in[7], scan_out[7]     cfg_clk      7.30 ns      7.30 ns
=========================== ============ ============ ==========

In shift mode both clocks run at 40 ns and every port has 20 ns in both
revisions. Each minimum delay is 0 ns. The resets carry no budget and are
bounded inside the block to one core_clk period from their ports.

The SDC of the hand-off gives each budget as a number, with ``-reference_pin``
naming the clock pin of the register nearest the mean clock arrival of its
clock at the slow, typical and fast corners. That register is part of the
delivered netlist, so the SDC is read with the netlist and its SPEF.

5 Power
=======

The block's supply pins are its vertical TopMetal1 stripes, 2.2 um wide,
VDD and VSS alternating every 37.8 um, so each net repeats every 75.6 um.
There are 27 VDD and 28 VSS stripes. The top is assumed to run horizontal
TopMetal2 straps across the block, VDD and VSS alternating, each net every
151.2 um, and to feed the block where a strap crosses a stripe of its own
net. The first VDD strap lies 37.8 um and the first VSS strap 113.4 um above
the core's lower edge (y = 49.14 and 124.74 um). That gives ten straps of
each net, and 270 VDD and 280 VSS feed points, 550 in all. Sign-off's
static drop analysis uses them as its sources (``signoff/power_sources.toml``,
written by ``make power-sources`` from the grid).

The limit of 3% of the supply on each rail holds from the top's supply to
every cell, and the drops of the two levels add, so the limit is shared
between them. With the feed points above, the block's own drop in
release 1.0 is 0.108% on VDD and 0.107% on VSS (1.29 mV) in the base
revision and 0.108% on each rail in the ECO revision (runs/closure.rst and
runs/eco.rst). That leaves 2.89% of the supply on each rail for the top's
grid up to the feed points. A top that feeds the block at fewer points than
assumed raises the block's share, and the block's drop must then be
analysed again with the top's real feed points.

6 Resets and test
=================

Both resets are asynchronous at the pins, active low and synchronized inside
the block. Each must stay low for at least four cycles of its own clock
(Overlay engine: ports, registers, results, section 6), and both clocks must
run while it is low. Either reset can be applied alone. The core reset drops
the target in flight. The register reset returns the registers to their
defaults and leaves the core running.

In shift mode both clocks run at 40 ns with ``scan_en`` and ``test_mode``
high. The eight chains start at ``scan_in[7:0]`` and end at
``scan_out[7:0]``, and each holds registers of one clock only.

7 Hand-off views
================

``make handoff`` writes the views of both revisions into
``build/handoff/base`` and ``build/handoff/eco``. It reads each revision's
final files and never rebuilds them. The base comes from ``build/flow`` and
the ECO from ``build/eco`` (``make eco``). The make variables
``HANDOFF_BASE_SOURCE`` and ``HANDOFF_ECO_SOURCE`` point either half at
another folder, and ``HANDOFF_BUILD`` moves the output. Each OpenROAD
session runs on one thread, so ``make -j3 handoff`` runs three at a time.
The views are listed below.

================================ ==============================================
File                             Content and how it is built
================================ ==============================================
overlay_engine.gds               copy of the revision's 6_final.gds
overlay_engine.lef               write_abstract_lef -bloat_occupied_layers on
                                 6_final.odb, with every pin and one
                                 obstruction over the block on each layer
                                 from Metal1 to TopMetal1
overlay_engine.v                 copy of the revision's 6_final.v
overlay_engine_slow.spef         the final extraction, capacitance unit x 1.12
overlay_engine_typ.spef          the final extraction, unscaled
overlay_engine_fast.spef         the final extraction, capacitance unit x 0.88
overlay_engine_func.sdc          write_sdc after the func SDC was read on the
                                 final database with the three SPEF
overlay_engine_shift.sdc         the same for the shift SDC
overlay_engine_slow.lib          write_timing_model of the func mode, slow
                                 corner, library ``overlay_engine_slow``
overlay_engine_typ.lib           the same at the typical corner
overlay_engine_fast.lib          the same at the fast corner
overlay_engine_shift_slow.lib    write_timing_model of the shift mode, slow
                                 corner, library ``overlay_engine_shift_slow``
overlay_engine_shift_typ.lib     the same at the typical corner
overlay_engine_shift_fast.lib    the same at the fast corner
================================ ==============================================

The scales of the SPEF are the RC corners of the routed repair and of
sign-off, applied to the one OpenRCX extraction of the final database.

The func models keep the file and library names of release 1.0, and the
shift models carry the mode in both. Every model holds the cell
``overlay_engine``, so the top's netlist links to either. The top times
functional operation with ``overlay_engine_<corner>.lib`` and scan shift
with ``overlay_engine_shift_<corner>.lib``, each under its own constraints
(both clocks at 40 ns and ``scan_en`` and ``test_mode`` high in shift, as in
section 6). Exactly one of the two libraries must be loaded for a corner,
because both define the same cell.

The two modes differ in the arcs below. Scan-enabled flip-flops take their
clock-to-output arcs with the scan enable high, which moves the ports'
clock-to-output by under 1 ps. With ``test_mode`` high the resets bypass
their synchronizers and reach the reset pin of every register, so the
setup arc of each reset port is the recovery of the farthest register. In
the base revision at the slow corner the arc of ``core_rst_n`` is
+0.769 ns in shift against -1.537 ns in func. A Liberty model holds no
clock period, so the 40 ns shift clocks come from the top's constraints.

Each Liberty view is written in a session of its own because, with several
corners loaded, the fast view takes the slow corner's clock-to-output and
hides hold misses at the top. Each model reads the hand-off SDC of its mode
without the ``set_driving_cell`` lines, because write_timing_model would
count the driving cell into every arc. The clock pins of the model carry the
block's clock tree as min and max clock tree path arcs, and every arc to or
from a register includes the tree's latency.

The func SDC of the base revision is ``constraints/func.sdc`` and that of
the ECO is ``eco/constraints/func.sdc``. Both revisions use
``constraints/shift.sdc``. The hand-off SDC needs none of these files.

The target checks each revision once its views are written. It fails when
any of the following holds:

- a view is missing or empty,
- a Liberty view is not at its own corner, does not carry its own library
  name, or has a clock tree delay or mode output (``res_tvalid`` in func,
  ``scan_out[0]`` in shift) whose clock-to-output does not fall from slow to
  fast,
- a Liberty view lacks a clock tree on ``core_clk`` or ``cfg_clk``, a setup
  or hold arc on a ``scan_in`` port or a clock-to-output arc on a
  ``scan_out`` port from the clock of its chain (``core_clk`` for chains 0
  to 6 and ``cfg_clk`` for chain 7),
- the setup arc of a reset port in a shift view is not above the func
  view's at the same corner, which marks a view written with func
  constraints,
- a SPEF's capacitance unit is not its corner's,
- an SDC holds a ``source`` or any Tcl beyond SDC commands, or names an
  object that the delivered netlist lacks.

``make check-handoff-bad`` shows each of these faults failing on a copy of
the base views.

The views of both revisions were first built from the layouts of release
1.0 by ``make -j6 handoff`` with ``HANDOFF_BUILD`` set to a build folder of
its own, and the figures above come from that run. The views of release 1.1
were built by ``make -j6 handoff`` in the clone of its sign-off run, at 4078fbd
(runs/functional_eco), and the check passed on each revision
(``HANDOFF PASS: 14 views``).

The hand-off of each revision names the items listed below.

====================== ==========================================================
Item                   Release 1.1
====================== ==========================================================
functional ECO         ``functional_eco/functional_eco.tcl`` and
                       ``functional_eco_finish.tcl``, run by ``make
                       functional-eco`` on the start (the base of release 1.0,
                       ``build/flow/6_final.odb``); 31 instances added for the
                       change (0.06% of the start's 51,343 without fill) and 408
                       spare cells
ECO script             ``eco/eco.tcl``, run by ``make eco`` on base revision
                       1.1 (``build/functional_eco/6_final.odb``)
north-edge pin order   ``eco/north_pins.txt`` (section 2.2)
ECO instances touched  214 buffers added and 9 cells resized, none moved or
                       removed: 0.43% of base revision 1.1's 51,782 instances
                       without fill
====================== ==========================================================

8 Release 1.1
=============

8.1 Register map
----------------

STATUS bit 3, BACKPRESSURE, is sticky and is set at the end of every
``core_clk`` cycle in which ``res_tvalid`` is high and ``res_tready`` is low
(Overlay engine: ports, registers, results, section 5). CONTROL.CLEAR and
the core reset clear it, and a cfg reset leaves it as it is. It tells the
host that the top held the result stream back at least once, which can
lengthen a target's latency. Software that read bit 3 as 0 before needs no
change unless it compares the whole STATUS word.

8.2 Layout changes
------------------

Base revision 1.1 is the base layout of release 1.0 with the new register
and its ten gates, their buffers, and 34 clusters of spare cells added on
free sites. No cell of release 1.0 moved, and the clock tree keeps its cells
and wires: the new register's clock pin joins one leaf net, which gains only
that branch. The ECO revision of release 1.1 is the result-stream ECO of
release 1.0 run on base revision 1.1. The figures are in the README and in
the functional ECO's record (runs/functional_eco).

8.3 Spare cells
---------------

Each of the 34 clusters holds one sg13g2_sdfrbpq_1 (clock, reset, scan
enable and data tied low), one each of sg13g2_nand2_1, sg13g2_nor2_1,
sg13g2_and2_1, sg13g2_or2_1 and sg13g2_mux2_1, two sg13g2_inv_1 and one
sg13g2_buf_4, with three sg13g2_tielo cells that tie every input. The
outputs are open. The clusters stand on a grid of eight columns and four
rows over the lane strip and one in the central gap on each side of it
(Overlay target registration engine, section 10.6). A metal-only change
cuts an input from its tie and routes it to the new source, and takes the
output where it is needed. The cells are named ``spare_<cluster>_<cell>``
and marked dont_touch, and the netlist of each revision holds them.

9 Releases 1.2 and 1.3
======================

9.1 DROPS saturates from release 1.3
------------------------------------

From release 1.3 DROPS (0x14) counts dropped ROIs up to 65535 and then
holds 65535, where releases 1.0 to 1.2 wrap at 65536 (Overlay engine:
ports, registers, results, section 5). CONTROL.CLEAR and the core reset
still clear it, and a cfg reset leaves it. TARGETS, the sequence number in
word 0 of each result, STATUS.DROPPED and LAST_DROPPED are unchanged.

Software that reads DROPS must take 65535 as 65535 drops or more since the
last CLEAR or core reset. A difference between two reads is exact only
while the later read is below 65535. To count further, software writes
CLEAR, which also clears TARGETS, the sticky bits of STATUS and its masks,
and any drop that falls between the last read and the CLEAR is lost. CONFIG
is the same in every release, so the block does not tell software which of
the two rules applies, and the release must be known from the top.

9.2 Layouts
-----------

Release 1.2 is a new full-mask layout of both revisions, built afresh from
the RTL of release 1.1 with its spare cells placed by the flow. It is not
built on the base layers of release 1.1, whose base is the layout of release
1.0 with the functional ECO of section 8, so every mask of release 1.2 is
made anew. Its register map, pins, budgets, clocks and supply pins are
those of release 1.1, and every hand-off view of section 7 is delivered
anew.

Release 1.3 is a metal-only change on the base layers of release 1.2, in
both revisions. Every layer below Metal1, and Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2, is that of release 1.2. Metal1 is also
unchanged: the fingerprint of each 1.3 layout equals that of its 1.2 layout
on Metal1, which holds no signal wire, because routing starts on Metal2.
The stage and the frozen table left Metal1 open for pin-access shapes that
the router may draw on the cells' Metal1 pins, and it drew none. A chip
revision for release 1.3 therefore makes six masks anew, Via1, Metal2,
Via2, Metal3, Via3 and Metal4. Its pins, outline, supply pins and clock
tree are those of release 1.2. ``make handoff`` writes the views of section 7 from the 1.2 layouts,
and ``make handoff-metal-eco`` the same views of both 1.3 layouts into
``build/handoff_1_3``, each held to the hand-off check.

10 Release 2.0
==============

10.1 The 150 MHz grade
----------------------

Release 2.0 is a new full-mask layout of both revisions, built from the RTL
of register-map revision 1.3, whose function it keeps in every output and
every cycle but one: STATUS.INPUT_EMPTY (bit 2) reads 1 whenever no accepted
beat waits for the writer, also while an ROI is half written, where release
1.3 reads 0 until the ROI ends (Overlay engine: ports, registers, results,
section 5). Software that waits for INPUT_EMPTY before a FLUSH, as section
2.6 of that document gives, no longer waits for the end of the ROI. Each
revision is signed off at 137 MHz with the budgets of
section 4 and at 150 MHz with those below, so the top can take it in place
of release 1.3 in either of its floorplans at either clock. The pins and
their layers, the outline, the SRAM placement and the TopMetal1 supply
straps of each revision are those of release 1.3.

10.2 What the top changes
-------------------------

At 150 MHz the top delivers core_clk at 6.667 ns and cfg_clk at 13.334 ns,
divided by two as before, and uses the budgets listed below. Nothing else
changes: the offset of 0.20 ns between the clocks, the insertion delay of
at most 2.7 ns, the resets, scan and shift at 40 ns, the supply pins and
the register map are those of section 3 to 6 and 9, but for the reading of
STATUS.INPUT_EMPTY given in section 10.1.

=========================== ============ ============ ==========
Interface                   Clock        Base         ECO
=========================== ============ ============ ==========
pixel stream (pix_*)        core_clk     3.34 ns      4.34 ns
result stream (res_*)       core_clk     2.67 ns      3.34 ns
AXI4-Lite (csr_*)           cfg_clk      6.01 ns      6.01 ns
scan_in[6:0], scan_out[6:0] core_clk     3.33 ns      3.33 ns
scan_en, test_mode          core_clk     3.33 ns      3.33 ns
scan_in[7], scan_out[7]     cfg_clk      6.667 ns     6.667 ns
=========================== ============ ============ ==========

The resets are bounded inside the block to one core_clk period of the
grade. ``make handoff`` writes the views of section 7 for the 150 MHz
grade, with the SDC of ``constraints/func_150.sdc``, ``shift_150.sdc`` and
``eco/constraints/func_150.sdc``, and ``HANDOFF_GRADE=137`` writes them for
137 MHz.
