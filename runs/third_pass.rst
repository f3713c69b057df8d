.. ============================================================================
.. third_pass.rst   Third pass: frozen RTL on the outline for 52%
.. ============================================================================

=====================================================================
Run: third pass, outline for 52%, repair on the routed wires, signoff
=====================================================================

1 Run
=====

The frozen RTL (commit 2ba6b42) was built through every stage on the outline
that 52% utilization gives (doc/specification.rst, section 8): a core of
2,071.20 x 1,481.76 um in a die of 2,102.88 x 1,504.44 um. The changes to the
flow since the second pass are:

- the outline, and the power sources generated again from its grid;
- a leaf buffer for a clock sink that the tree builder left far out on a
  trunk net (flow/cts.tcl; 45 sinks on this layout);
- repair at global route with 30% margin on slew and capacitance and 0.1 ns
  on setup (flow/backend.mk);
- repair on the routed wires, in the routing session, at the block's RC
  corners (flow/detail_route.tcl), followed by strong drivers on the nets
  that stay over a limit, and by an extraction after the antenna rounds;
- 5_3_repair reads the result at the RC corners and reports it, and the
  final views follow it; fill cells no longer count in the own utilization
  check.

Three layouts were built in turn from these files as they grew; each one's
signoff run showed what the next one had to fix:

========== ====================================================== =============================================
Layout     Flow as built                                          What its signoff run showed
========== ====================================================== =============================================
a          repair on the routed wires, extraction in the routing  slack, clocks, LVS, IR, gatesim pass; 4 slew
           session                                                and 11 capacitance pins over; routing and DRC
                                                                  fail with 9,030 Metal2 minimum-area faults
                                                                  (38,810 DRC markers): extract_parasitics had
                                                                  dropped the router's patches
b          extraction in a session of its own, strong drivers     routing passes; 1 capacitance pin over (317
                                                                  fF, pushed over by the antenna rounds); the
                                                                  strong buffers and their nets shared names,
                                                                  which the netlist can't hold (gatesim,
                                                                  equiv, rtl, structure, crossings, power,
                                                                  IR and parasitics fail); DRC 0 markers
c          output nets of the strong buffers named apart, an      the record below
           extraction and strong drivers after the antenna
           rounds (commit 9a0ffbf)
========== ====================================================== =============================================

Layout c is the one recorded here. It was built from the files of commit
9a0ffbf with ``make final`` on 8 threads (build/flow) and judged by
``signoff run signoff/overlay_engine.toml --record`` and the project's own
checks (``scripts/signoff_all.sh``).

2 Figures
=========

The figures of the whole run (build/signoff/overlay_engine/report.json,
kept as build/signoff/third_c) and of the own checks are listed below. TNS
is zero wherever the worst slack is positive.

=================================== ===================== ======================
Figure                              Value                 Limit
=================================== ===================== ======================
setup, func, slow                   +0.096 ns, TNS 0      0
setup, func, typical                +2.215 ns, TNS 0      0
setup, func, fast                   +2.693 ns, TNS 0      0
setup, shift, slow / typ / fast     +3.986 / +5.318 /     0
                                    +6.070 ns, TNS 0
hold, func, slow / typ / fast       +0.203 / +0.122 /     0
                                    +0.025 ns
hold, shift, slow / typ / fast      +0.203 / +0.122 /     0
                                    +0.025 ns
global route overflow               0                     0
router violations                   0                     0
DRC, kit deck (862 rules)           0 markers             0
LVS                                 pass (176,870         pass
                                    instances, 51,549
                                    nets, 228 ports)
antenna                             0 nets                0
slew, slow                          0 pins over           0
capacitance, slow                   1 pin over (300.4 fF  0
                                    against 300 fF)
static IR drop, VDD / VSS           0.108% / 0.107%       3%
                                    (1.29 mV)
clock insertion, slow (own check)   2.653 ns              2.7 ns
clock skew, slow (own check)        0.554 ns              0.6 ns
clock slew at typical               58.9 ps               150 ps
port skew, slow                     0.181 ns              0.5 ns
utilization (own check, no fill)    52.4%                 52% planned, 60%
                                                          limit
logic cells (signoff's size)        34,026                62,000
power, workload                     56.7 mW               none
scan shift, final netlist           8 chains, 6,006       every bit in place
                                    flops, pass
TopMetal2                           0 shapes              none
=================================== ===================== ======================

The verdict of the whole run was SIGNOFF FAIL with 28 checks passed and one
failed: electrical, on one pin 0.4 fF over its limit. The run wrote
runs/signoff.csv (``--record``). That pin now stands in signoff/pending, and
a second whole run on the same layout (``-j 6``, build/signoff/third_c_whole)
reads SIGNOFF OPEN: 29 checks passed, record among them, and electrical
open.
The own checks passed: scan shift through all eight chains on the final
netlist, the clock tree at every corner and mode, TopMetal2, the floorplan
on the final layout, DR5 and the four-state reset simulation on the
synthesized netlist.

The worst setup path is the copy load of the mirror feeder that missed by
0.038 ns on the second pass:

.. code-block:: text

    Startpoint: u_sequencer.read_start[0]$_DFFE_PP_
    Endpoint: u_feeder.g_group[1].g_pixel[15].above[1]$_DFF_P_
    Path Group: core_clk  (func, slow_1p08V_125C)
        8.6683   data arrival time
        8.7644   data required time
        0.0961   slack (MET)

The worst hold path is the SRAM data input that missed by 0.038 ns on the
second pass; the SRAM asks 0.39 ns of hold at the fast corner:

.. code-block:: text

    Startpoint: u_bank5.memory_data[0]$_DFF_P_
    Endpoint: u_bank5.u_sram  (func, fast_1p32V_m40C)
        1.6101   data arrival time
        1.5856   data required time (library hold time 0.3924)
        0.0246   slack (MET)

The congestion map at global route (pictures/congestion_global_route.png)
shows no overflow; Metal2 is used to 40.8% and Metal3 to 35.2%. Its hot
spots are the mouths of the central gap at the inner SRAM rows and the
channels between the SRAM rows, where the outer banks' nets run. The layout
picture (pictures/final.png) shows the cells by unit.

3 The repair on the routed wires
================================

The second pass had left the long bank nets unrepaired, because the stage
that repaired a routed database could not route it again. The work on it is
in runs/backend_notes.txt; in short:

- Read at the block's RC corners (one OpenRCX extraction, capacitance times
  1.12 at slow and 0.88 at fast), the flow's counts equal signoff's: 55 slew
  and 79 capacitance pins, setup -0.038 ns and hold -0.038 ns on the second
  pass's layout.
- A routed database read back from disk can't be routed again: the router
  misreads the extended end points of the wires at the SRAM pins
  (DRT-1010), and with those nets' wires removed its first pass ran to
  265,281 violations. In the session that routed them, the same edits route
  cleanly, as the antenna rounds always had. So the repair runs in
  detail_route.tcl, between the first detailed route and the antenna rounds.
- The extraction itself runs in a session of its own on a copy of the
  database, because extract_parasitics drops the router's patches (layout a).
- The resizer counts antenna diodes as fanout; they are taken off their
  nets for each round and put back after it.
- The resizer's buffers follow a Steiner tree across the SRAMs, while the
  wires of the outer banks go round them through the central gap:
  u_bank6.memory_address[4] is 186 um from its driver and some 900 um of
  wire. After the resizer's round such nets still break their limits, and
  a second round puts a strong buffer (sg13g2_buf_8) beside the driver, or
  sizes a buffer up to it.

The rounds of the recorded layout (build/flow/logs/5_2_detail_route.log), at
the RC corners, were:

=============================== ======= =========== ================ ===============
Step                            Slew    Capacitance Setup, worst     Hold, worst
=============================== ======= =========== ================ ===============
first detailed route            6       13          -0.038 ns        +0.011 ns
after the resizer's round       6       12 (+2      +0.105 ns        +0.019 ns
                                        fast)
after the strong round (14      0       0           +0.105 ns        +0.019 ns
nets: 2 address nets, 10 read
data flops, 2 buffers sized)
after the antenna rounds        0       2           not read         not read
after a strong round (2 nets)   0       0           +0.096 ns (5_3)  +0.017 ns (5_3)
and the rounds again
=============================== ======= =========== ================ ===============

Each round routed again only the nets that it changed (38, 28 and 4), and
the router ended with 0 violations. The first set of antenna rounds went
from 49 nets to 1, as on layouts a and b, where five rounds had left one net
(a scan input whose diode was joined above Metal2); the set after the last
strong round ended with none. Which change cleared it was not traced.

4 Misses and what they point to
===============================

One pin is over its limit: ``u_bank4.read_data[22]$_DFF_P_/Q`` drives
300.4 fF against the 300 fF of sg13g2_sdfrbpq_1, at the slow corner in both
modes. The flow's own read at the same RC corners had it just under the
limit, and its strong-driver rounds act only on a pin that is over, with no
margin, so a net this close is left alone. The flow's extraction runs on the
routed database before fill, signoff's on the filled final one; the small
gap between the two reads was not traced further. The fix lies in the flow:
a margin on the strong-driver rounds (as the resizer's round has), or the
read data flops of the outer banks built with a stronger output. It stands
in signoff/pending.

The skew is 0.554 ns at slow against 0.6 ns (a margin of 46 ps), and the
insertion delay 2.653 ns against 2.7 ns (47 ps). The 45 leaf buffers that the
tree now gives to sinks far out on trunk nets took the clock pin slew at
typical from 186 ps to 59 ps.

5 Not checked
=============

One OpenRCX rule file, the kit's nominal one, stands behind every corner;
the flow and signoff both scale its capacitance by 1.12 and 0.88. The SRAMs
are black boxes in LVS and are timed by the kit's Liberty, whose fast view
is characterized at -55 C against the cells' -40 C. The router's checker
skips some LEF58_ENCLOSURE rules, which the kit's DRC deck covers.
