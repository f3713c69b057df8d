.. ============================================================================
.. release_2_0.rst   Release 2.0, the 150 MHz grade
.. ============================================================================

=====================================
Run: release 2.0, the 150 MHz grade
=====================================

1 State
=======

Both revisions of release 2.0 are signed off at 137 MHz, with
STATUS.INPUT_EMPTY mended, from the layouts of clean clone a described in
section 9. At 150 MHz both meet timing and every other check, but
signoff's power and ir checks could not run and stand open in
``signoff/pending``. Sections 2 to 8 record the work up to 0cfe933, whose
base failed the electrical check; section 9 records the mend, the two flow
faults that the new build met and the sign-off of its layouts.

2 Trial
=======

The RTL of release 1.3 was synthesized at 6.667 ns and built through the
clock tree with the flow's constraints of section 12.2 of the
specification, then read in each signed-off mode with propagated clocks
and estimated wires (``make report-modes REPORT_STAGE=4_cts``).

================================ ============ ============== ==============
Reading                          Worst slack  Within 0.35 ns Within 0.7 ns
================================ ============ ============== ==============
flow SDC, placement, ideal       +0.018 ns    not counted    not counted
flow SDC, after the tree         +0.029 ns    not counted    not counted
func_150, after the tree         +0.029 ns    189            848
shift_150, after the tree        +2.078 ns    0              0
func at 137 MHz, after the tree  +0.662 ns    0              1
================================ ============ ============== ==============

No endpoint failed. The families within 0.7 ns in func_150 are listed in
section 12.3 of the specification. The first trial's tree ran with the
first form of the flow's scan_en multicycle, which counted its hold in
core_clk cycles on cfg_clk endpoints as well and asked 1,727 endpoints for
26.6 ns of hold. It was stopped, the multicycle was given per capturing
clock with ``-end``, and the tree was built again on the same placement.

3 Families, fixes and cost
==========================

The families before and after the fixes, after the tree in func_150, are
listed below. The trial is the 1.3 RTL; build 3 has all three RTL fixes
and both clock tree fixes.

=================== ============= ============= =================================
Family              Trial         Build 3       Fix
=================== ============= ============= =================================
Pixel port head     +0.029 ns     see section 5 head entry one-hot
Result word         +0.081 ns     see section 5 word selects registered, overlay
                                                and TIS in parallel
SRAM read capture   +0.131 ns     +0.358 ns     SRAM leaf by arrival, no far-sink
                                                buffer on an SRAM
Parabola divide     +0.149 ns     see section 5 none (flow)
Copy alignment      +0.161 ns     see section 5 offset copy per 16-byte slice,
                                                shift of one stage per bit
Lane multiply-add   +0.197 ns     see section 5 none (flow)
=================== ============= ============= =================================

The cost of each RTL fix by unit, from a hierarchical synthesis of both
RTLs at 6.667 ns against the slow Liberty (Yosys and ABC, outside the flow),
is listed below. The flat synthesis of the flow gave 42,732 cells and
618,861 um2 of logic against 43,034 cells and 626,797 um2 for the 1.3 RTL,
so the fixes together cost nothing there.

===================== =========== =========== ============ ============
Unit                  Cells 1.3   Cells 2.0   Area 1.3     Area 2.0
===================== =========== =========== ============ ============
overlay_combiner      1,890       2,092       40,858 um2   42,529 um2
pixel_port            799         799         23,280 um2   23,347 um2
roi_sequencer         349         351         7,989 um2    8,009 um2
mirror_feeder         4,334       4,992       110,554 um2  109,961 um2
===================== =========== =========== ============ ============

Power is compared in section 5.

4 Clock tree
============

Two faults of the tree were found in the builds, both physical.

The SRAM read leaves about 1.2 ns after the SRAM's clock to output of 5.5
ns at slow, so it follows the skew between the SRAM's clock pin and its
capture registers, which sit behind the bank's clock gate on another
branch. The tree stage hung each SRAM on the nearest leaf of the register
tree, and the later far-sink step gave an SRAM more than 60 um from its
leaf driver a buf_4 at the SRAM's origin, some 350 um from its clock pin.
In a trial of the fixed RTL this clocked u_bank2, u_bank3 and u_bank7
0.4 to 0.5 ns after their capture registers (-0.059 ns after the tree):

.. code-block:: text

    2.554  clkbuf_leaf_123_core_clk_regs/X  buf_16   7 loads
    2.891  clkleaf_far_5425720/X            buf_4    0.092 pF, 0.337 ns
    2.941  u_bank7.u_sram/A_CLK

The stage now takes the leaf within 150 um whose arrival lies closest to
the capture registers' without passing it, and the far-sink step leaves
SRAMs out. Every SRAM was then within 0.13 ns of its capture registers
after the tree, and the family read +0.358 ns.

No signal layer runs upright over an SRAM, because Metal1 to Metal4 are
blocked and Metal5 runs across, so a clock net with pins on both sides of
an SRAM row is routed round it. In build 2 the legalizer left
clkbuf_3_4_1 in the channel below u_bank3, with its driver and its four
loads above the row. After the detailed route its two nets held 0.25 and
0.38 pF, and the branch was 0.5 ns late:

.. code-block:: text

    1.956  clkbuf_3_4_0_core_clk_regs/X  0.248 pF, fanout 1
    2.272  clkbuf_3_4_1_core_clk_regs/X  0.379 pF, fanout 4
    2.735  clkbuf_5_17_0_core_clk_regs/X 0.339 pF, fanout 6
    3.056  u_bank7.u_sram/A_CLK          against capture at 2.557

The SRAM read of u_bank7 read -0.449 ns at global route and -0.116 ns
after the detailed route, and the register clocks spread from 2.245 to
3.195 ns. The stage now moves a tree buffer that lies beyond an SRAM row
from its driver and all its loads to the row's near edge. On the same
placement the global route then read +0.075 ns on the SRAM read. Build 2
was stopped in its detailed route.

5 Builds
========

Each build ran the flow at 8 threads from synthesis, the first three in the
development folder and the release builds in clean clones. The builds are
listed below with the flow's own reading of the worst setup at slow at each
stage (func_150 constraints of the flow, estimated wires through the global
route, extracted after it).

=========== ======= ============================ ======== ======== ======== =========
Build       Commit  RTL and flow                 Tree     Global   Detailed Final
                                                          route    route
=========== ======= ============================ ======== ======== ======== =========
1           f7e9938 offset register, one-hot     +0.062   +0.034   none     +0.239
                    head, combiner selects
2           c71ef96 offset copy per slice, SRAM  +0.060   -0.449   -0.116   stopped
                    leaves by arrival
3           3a97414 build 2 with tree buffers    +0.060   -0.036   +0.218   stopped
                    moved beside their pins
clone a     0cfe933 read_start copy per slice,   +0.002   -0.194   -0.051   +0.241
                    binary head pointer
=========== ======= ============================ ======== ======== ======== =========

Build 1 was timed by signoff with ``--only timing`` in both grades. At 150
MHz setup was +0.104 ns and hold +0.051 ns, with read_offset[2] to
u_feeder.g_group[0].g_pixel[0].above[0] the worst path, the family that
the copies per slice then took on. At 137 MHz setup was +0.737 ns. Its own
clock tree check read an insertion delay of 2.529 ns and a skew of 0.438
ns at slow, and 2 endpoints lay within the ECO's sizing margin of 0.15 ns.
Build 2 was stopped in its detailed route for the fault of section 4, and
build 3, which cleared it, after its detailed route, once the equivalence
proof showed that its RTL could not be decided (section 6).

6 Clean builds of the release commit
====================================

Two clean clones of 0cfe933 were built with an empty build folder and a
HOME of their own: clone a at ``/var/cache/ovl20/ca/main`` with ``make
signoff NUM_CORES=8``, and clone b at a path 50 characters longer with
``make final eco NUM_CORES=12``. Every stage ran at FLOW_THREADS (8). The
databases after the tree were byte-equal, every detailed-route session
gave the same violation counts, and the final DEF files of both revisions
were byte-equal. The fingerprints of both layouts were equal on every item
and are committed as ``runs/fingerprints/base_2_0.txt`` and
``eco_2_0.txt``.

The base read +0.241 ns at slow after the flow's last repair (func_150
constraints of the flow, extracted), with u_bank4's SRAM read the worst
path, and hold +0.048 ns at fast, at 1,606,214 um2 (52%). The tree moved no
buffer across an SRAM row in this placement.

The ECO found 10 endpoints of the base within its margin of 0.15 ns and
sized them, touched 307 instances (0.60% of 51,506 without fill and taps:
220 buffers and 3 diodes added, 64 cells resized, 20 removed), and left no
router violation and no antenna net. Its own reads are listed below.

================== ============ ============ ============ ============
Mode               Setup slow   Hold slow    Setup fast   Hold fast
================== ============ ============ ============ ============
func_150           +0.150 ns    +0.213 ns    +1.456 ns    +0.057 ns
func (137 MHz)     +0.592 ns    +0.213 ns    +1.679 ns    +0.057 ns
================== ============ ============ ============ ============

Every result port met 3.34 ns at slow: res_tvalid +0.785 ns, res_tready
+0.264 ns, and each res_tdata bit and res_tlast between +0.920 and +1.342
ns, with hold at fast of +0.492 ns or more. The pixel port kept +0.442 ns
in and +1.103 ns out under 4.34 ns.

7 Sign-off of clean clone a
===========================

``make signoff NUM_CORES=8`` in clone a ran the four configurations side by
side and the own checks on both layouts. Its results are listed below.

================================= ============ ============ ============ ============
Item                              Base, 137    ECO, 137     Base, 150    ECO, 150
================================= ============ ============ ============ ============
setup func slow                   +0.736 ns    +0.592 ns    +0.103 ns    +0.150 ns
setup func typ / fast             +2.308 /     +1.317 /     +1.947 /     +1.094 /
                                  +2.723 ns    +1.680 ns    +2.406 ns    +1.457 ns
setup shift slow                  +2.745 ns    +2.726 ns    +2.112 ns    +2.093 ns
hold slow / typ / fast            +0.207 /     +0.213 /     +0.207 /     +0.213 /
                                  +0.142 /     +0.144 /     +0.142 /     +0.144 /
                                  +0.055 ns    +0.057 ns    +0.055 ns    +0.057 ns
electrical                        FAIL, 1 pin  pass         FAIL, 1 pin  pass
power and IR drop                 pass, 0.09%  pass, 0.09%  FAIL, period FAIL, period
DRC                               not finished not finished not finished not finished
LVS, antenna, equivalence         pass         pass         pass         pass
frozen against the base           none         pass         none         pass
================================= ============ ============ ============ ============

The worst setup path at 150 MHz is u_feeder.g_shift.g_slice[1].start[2] to
u_feeder.g_group[0].g_pixel[3].above[4] (+0.103 ns), an x1 start register
driving six loads with 0.43 ns of slew ahead of the slice's subtraction.
The own checks passed on both layouts (fingerprint-bad, drop-in against
the 1.3 fingerprints and its bad input, scan shift, four-state reset,
DR5, read path and its bad input, floorplan at 52.3%, clock tree at 2.568
ns of insertion and 0.450 ns of skew at slow in the base and 2.570 and
0.447 ns in the ECO revision, spares, TopMetal2, clock wires, SRAM
placement), but for the two port slack checks named below.

The base revision fails signoff's electrical check at both grades on one
pin: u_bank5.read_data[49] drives 316 fF against its 300 fF limit at slow
(bank_data[369]). Stage 5_2 gives a strong driver to a net within 5% of a
limit (ROUTE_STRONG_MARGIN) in at most two passes after its antenna rounds,
and each pass's antenna round adds diodes to other read capture nets, which
sit within 10% of the limit. After the second pass six nets were left over
or near their limits, and stage 5_3 reported the one over. The ECO's own
electrical repair fixed the net in the ECO revision, which passes. The fix,
not yet made, is a wider margin for the first strong pass, so that every
read capture net that a diode can push over gets its driver before the
antenna rounds, or a last scripted ECO step on the routed base.

The own checks ``base-port-slack`` and ``eco-port-slack`` failed in the run
on a fault of ``scripts/port_slack.tcl`` (its per-port listing handed the
whole port list to get_full_name, STA-2204), which was fixed after 0cfe933.
The fixed script, run on clone a's layouts from the development folder,
passed both grades on both revisions; the figures of the ECO revision are
those of section 6, and the base revision kept at least +0.442 ns in and
+1.103 ns out on the pixel port, and +0.368 ns on res_tready, under the ECO
budgets of 150 MHz. The checks of each layout's own fingerprint were skipped,
because the fingerprints were committed after 0cfe933.

8 What failed on the way and what was not checked
=================================================

* The first tree ran with a scan_en multicycle that counted hold in
  core_clk cycles on cfg_clk endpoints, and was stopped in its hold repair.
* Shifters of the row for each copy group cost 11,000 cells (54,554 against
  43,384) and were dropped for one shift with selects per slice.
* Build 2 read -0.449 ns at global route and -0.116 ns after its detailed
  route on u_bank7's SRAM read, for the tree buffer of section 4, and was
  stopped.
* The equivalence proof of build 3's RTL was undecided after 950 s (offset
  registers per slice whose zero start differs from read_start's, and the
  one-hot head pointer), so the RTL was changed as in section 3 and its
  proof passed in 73 s.
* The ECO's mends were tried on the 1.2 base at 150 MHz before the release
  builds, with ECO_SETUP_MARGIN set to -0.15 ns (277 endpoints of that base
  lay within 0.15 ns), and not on a routed 2.0 base; the first 2.0 base that
  the ECO saw is that of the clean clones.
* Mutants: 28 of 30 caught (93.3%) and 20 of 20 in control logic. The
  survivor, bit 1 of the offset of the last row slice
  (u_feeder.g_shift.g_slice[3].offset) stuck at 1, changes the shift of the
  row's last bytes, which reach a lane only at the end of a window of 12
  with an offset whose bit 1 is 0 and bit 0 is 1. The locked bench's cases
  do not show it, and no test of the project's own was added for it.
* No signed-off mode times scan_en to the scan enable and clock gate test
  pins (review T6).
* The kit's DRC deck and the goals and record checks had not finished in
  any configuration when this record was written, about 65 minutes into
  the sign-off; their verdicts are not known here.
* ``make release`` was not run: the base revision is not signed off.

9 STATUS.INPUT_EMPTY mended and both layouts built again
========================================================

9.1 Fault and mend
------------------

The pixel port held STATUS.INPUT_EMPTY at 0 for as long as the writer held
an ROI, whether or not a beat was waiting:
``assign input_empty = ~beat_in & (buffer_count == 2'd0) & ~writing;``.
Software that waits for the flag before a FLUSH, as section 2.6 of the
interface datasheet has it, then waits until the ROI ends. The locked bench's
backpressure run now pauses ROI 0 for 200 cycles after 1, 2, 256 and 511
beats and reads STATUS in each pause. On the RTL of dee377d it failed:

.. code-block:: text

   ERROR cycle 217867 [backpressure] ROI paused after 1 beats: STATUS 00ff0013, INPUT_EMPTY expected 1
   ERROR cycle 219423 [backpressure] ROI paused after 2 beats: STATUS 0000fe33, INPUT_EMPTY expected 1
   ERROR cycle 221225 [backpressure] ROI paused after 256 beats: STATUS 0000fe33, INPUT_EMPTY expected 1
   ERROR cycle 223027 [backpressure] ROI paused after 511 beats: STATUS 0000fe33, INPUT_EMPTY expected 1

The ``~writing`` term was removed (e34fd9e), after which the run gave
BENCH PASS. ``make prove-rtl`` applies the same one-line change to its copy
of release 1.3 (``formal/release_1_3_input_empty.patch``) and passed by
dprove in 96 s with pixel_port cut as unchanged. A copy of ``rtl/`` with the
old line fails it: bmc3 found csr_rdata differing in bit 2 at step 25
(``prove-rtl-input-empty-bad``).

The mend changes the netlist, so both revisions were laid out again from
``rtl/`` by the flow and the ECO, rather than changed on the layouts of
section 6.

9.2 Electrical repair of stage 5_2
----------------------------------

The fault of section 7, u_bank5.read_data[49] at 316 fF, was taken on
before the new build (727a604). The first repair round now gives a strong
driver to every net within 15% of a capacitance limit
(ROUTE_STRONG_FIRST_CAP_MARGIN), slew keeping its 5%, and up to four passes
(ROUTE_STRONG_PASSES) follow the antenna rounds, each taking the nets over
or within 5% of a limit.

The build of 727a604 stopped in the first round in both clean clones, in
the same place:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_38018_/X'
   and net '_03519_' at grid (1364400, 414000): found route to 1 pins, expected 2

_03519_ has three pins within 7 um and no edit touches it. Three trials
from the saved database of the first route gave the same stop: with
repair_design ahead of the strong drivers, with the first margin at 5%,
and with the incremental global route started ahead of the antenna repair.
A fourth showed that the antenna repair moved no cell and put no diode on
_03519_. The stop lies in the global routes that the session rebuilds from
the stored guides, as the ECO's record of release 1.0 found. The round now
logs the stop and goes on with the strong drivers, which take every net over
a limit, and with setup and hold repair (ba8bdbe).

In the build of ba8bdbe the first round gave 46 nets a strong driver (38 new
sg13g2_buf_8 beside read capture and write data registers and an inverter,
8 buffers sized from buf_2), and hold repair added one buffer. Its antenna
rounds then took two read capture nets of u_bank5 over the limit, which the
first pass mended; the second pass took two that sat within 5%, and the
third found none. The stage made 12 detailed routes in 4,028 s.

============================ ============================================== =======
Read                         Nets over a limit or near it                   Strong
============================ ============================================== =======
first route                  46 within 15% (capacitance) or 5% (slew)       46
after the first antenna set  bank_data[366] 335 fF, bank_data[333] 334 fF   2
after the second             bank_data[330] 288 fF, bank_data[373] 288 fF   2
after the third              none                                           0
============================ ============================================== =======

Stage 5_3 found no pin over a slew or capacitance limit at either corner,
the largest load being 266.7 fF on u_bank5.read_data[8] against 300 fF.
A continuation of the stage from the saved first route in another folder,
one session at a time, gave a 5_2 and a 5_3 database byte-equal to clone
a's.

9.3 Result-stream ECO
---------------------

The ECO found 16 endpoints of the new base within 0.15 ns of their limit at
150 MHz, all of them res_tready to a result word register (-0.026 ns at
worst under the ECO budget at the old east pin), and sized them. On the
ECO of ba8bdbe the route of the moved pins left res_tready at -0.010 ns.
Its repair round sized the failing path's buffers to sg13g2_buf_16, and its
route then stopped:

.. code-block:: text

   [ERROR DRT-0053] updateGCWorker cannot find frNet in DRWorker.

The path ran from the repeater chain through the slice's enable gate
_69686_, an sg13g2_nor2_2 (the strongest nor2) driving eight buffers with
92 fF, 0.60 ns of slew and 0.52 ns of delay. The trials below, each an ECO
from clone a's base in another folder, led to the committed rule
(14db1b9): the cone's branching cells and the port's input buffer go to
the strongest of their family ahead of the route, and a gate of the cone
whose family stops below sg13g2_buf_8 and which drives more than four pins
gets an sg13g2_buf_8 beside it that takes its loads.

=============================================== ============ ===========================
ECO                                             res_tready   End
=============================================== ============ ===========================
ba8bdbe, cone at drive 4                        -0.010 ns    repair route, DRT-0053
cone and port buffer at their strongest         -0.000 ns    repair round with nothing
                                                             to size; its route ran
                                                             clean, the miss stayed
as above, buf_8 after the nor2_2 and an inv_16  +0.140 ns    no repair round
14db1b9, buf_8 after the nor2_2 alone (clone a) +0.244 ns    no repair round
=============================================== ============ ===========================

The second trial's repair route ran clean as the second route of its
session, so DRT-0053 follows the resized cells rather than a second route.
In clone a the ECO's own read after its route gave +0.207 ns of setup at
slow and +0.048 ns of hold at fast in func_150. The pixel port kept +0.495
ns in and +0.958 ns out under 4.34 ns, res_tvalid +0.940 ns and every
res_tdata bit and res_tlast at least +0.937 ns under 3.34 ns. It touched 280
instances (0.54% of 51,713 without fill and taps), and left no router
violation and no antenna net.

9.4 Sign-off of clean clone a
-----------------------------

Clean clone a was built at ba8bdbe (``make signoff NUM_CORES=12``, whose
ECO stopped as in section 9.3) and its ECO revision again at 14db1b9
(``make eco NUM_CORES=8``). Each of the four configurations was then run
whole with ``signoff run --record``, side by side at three threads each,
and the own checks of ``scripts/signoff_all.sh`` were run on both layouts
with the sign-off runs left out of the script. Clean clone b, at a path 50
characters longer, built both revisions at 14db1b9 with NUM_CORES 8: its
databases after the tree and its final DEF files of both revisions were
byte-equal to clone a's, and its fingerprints equalled clone a's on every
item.

================================= ============ ============ ============ ============
Item                              Base, 137    ECO, 137     Base, 150    ECO, 150
================================= ============ ============ ============ ============
verdict                           PASS         PASS         FAIL, power  FAIL, power
                                                            and ir       and ir
setup func slow                   +0.847 ns    +0.565 ns    +0.214 ns    +0.207 ns
setup func typ / fast             +2.127 /     +1.353 /     +1.810 /     +1.130 /
                                  +2.625 ns    +1.706 ns    +2.308 ns    +1.483 ns
setup shift slow                  +1.613 ns    +1.605 ns    +0.980 ns    +0.972 ns
hold slow / typ / fast            +0.240 /     +0.244 /     +0.240 /     +0.244 /
                                  +0.134 /     +0.137 /     +0.134 /     +0.137 /
                                  +0.047 ns    +0.048 ns    +0.047 ns    +0.048 ns
electrical                        pass         pass         pass         pass
power, IR drop                    57.29 mW,    57.34 mW,    not computed not computed
                                  0.103%       0.108%
DRC, LVS, antenna, equivalence    pass         pass         pass         pass
frozen against the base           none         pass         none         pass
================================= ============ ============ ============ ============

The power check of the 150 MHz configurations stopped on the workload's
clock (section 9.5), and their ir check had no power to use. Both stand in
``signoff/pending`` since f1326d0, which the runs above did not have; the
two configurations were not run again with it. ``make check-power-grade``
on the 137 MHz runs gave a drop of 0.112% in the base (62.73 mW) and
0.119% (62.79 mW) in the ECO revision at 6.667 ns.

The own checks passed on both layouts (drop-in against the 1.3
fingerprints and its bad input, fingerprint-bad, scan shift through eight
chains of 6,025 flops, four-state reset, DR5, read path, floorplan at
52.5%, clock tree at 2.554 ns of insertion and 0.459 ns of skew at slow in
the base and 2.558 and 0.454 ns in the ECO revision, spares, TopMetal2,
clock wires, SRAM placement, eco-sizing-bad, port slack of the ECO revision
at both grades), but for three. ``base-fingerprint`` and ``eco-fingerprint``
compared with the fingerprints of 0cfe933 that the tree then held; the new
ones are committed. ``base-port-slack`` failed at 150 MHz: timed under the
ECO budgets with its pins still on the east edge, the base reads -0.026 ns
on res_tready, against +0.297 ns at 137 MHz. The base's own
budget of 2.67 ns is met at sign-off, and the ECO sizes the cone (+0.243 ns
in the ECO revision).

9.5 Power at 150 MHz
--------------------

The power check of ``overlay_engine_150`` refused the workload:

.. code-block:: text

   ERROR ir  0 of 1 items passed
     error run: the workload's power is not known (period/cfg_clk: the workload
     test=workload +period_ns=6.667 runs cfg_clk at 13.336 ns, and the mode func
     signs it off at 14.6 ns; pass the bench that period in power.workload)

``func_150.sdc`` generates cfg_clk from core_clk divided by two, 13.334 ns.
The check's clock listing (``power/clocks.log`` of the run) holds one line,
``CLOCK core_clk 6.667e-9 5932``, and no line for cfg_clk, whose 14.6 ns is
design.json's figure for the 137 MHz grade. The bench runs cfg_clk at twice
its core period and has no setting of its own for it, so the workload can't
be given a cfg_clk of 14.6 ns at 6.667 ns. The rows of ``signoff/pending``
name the fault, and ``make check-power-grade`` stands in: it takes the
passed 137 MHz run of the same layout and scales every milliwatt, leakage
too, by 7.30 / 6.667. The figure is therefore high, and it is an estimate,
not signoff's.

9.6 What failed on the way and what was not checked
----------------------------------------------------

* Both clean clones of 727a604 stopped in stage 5_2 on RSZ-0074 (section
  9.2). Since ba8bdbe the first round's repair_design can stop there and
  the round goes on without it.
* The ECO of ba8bdbe stopped in its repair route on DRT-0053 (section 9.3).
  A repair round that resizes cells after the ECO's route is untested past
  that stop, and its cause in the router was not traced.
* The 150 MHz configurations read SIGNOFF FAIL on power and ir alone and
  were not run again with the pending rows; power and IR drop at 150 MHz
  rest on the scaled estimate of section 9.5.
* ``make signoff`` and ``make release`` were not run as whole targets on
  this state: the four configurations and the own checks were run one by
  one as listed in section 9.4. ``make release`` would fail on the open
  rows of the 150 MHz configurations.
* Hold at fast is +0.047 ns in the base, against +0.050 ns in release 1.3
  and +0.055 ns in clone a of 0cfe933. The flow's hold margin was not
  changed.
* The mutant draw's survivor of section 8 has no test of the project's own.

10 Antenna diodes at the SRAMs and both layouts built again
===========================================================

10.1 Fault
----------

The GDS files of both 2.0 layouts of 6e48f4a, measured with a stricter
copy of the kit's KLayout antenna deck that counts a diode or driver only
from the layer whose metal joins it, broke the kit's cumulative ratio on
one net: u_bank1.u_sram/A_BIST_ADDR[7] (net13873, a tie-off) at 245 on
Metal2 against 200, with the metal and gates inside the SRAM counted. That
measurement was not made in this record: the layouts of 6e48f4a were not
kept on the machine of this record and were not measured here. The
router's check_antennas reads an SRAM through its LEF view and passed every
net of those layouts.

10.2 Mend
---------

Each SRAM input and each gate that an SRAM output drives has an antenna
diode of its own beside it (specification, section 4.4;
``flow/macro_diodes.tcl``). Two placements were tried before the one that
stands, each stopped at the global route stage:

* Diodes put at the pin or cell after the tree and legalized: 2,592 of
  2,768 lay more than 10 um from their pin, up to 50 um, because the rows
  along the SRAM pins were full.
* Sites kept free from the floorplan, diodes left free in legalization:
  1,288 were pushed along their rows, by up to 17.5 um, by the diodes of
  the cell inputs, which took the nearest free sites first. The diodes at
  the SRAM inputs are now fixed (FIRM) in their rows' orientation.

The build of 5dc7db9 put 2,256 diodes at the SRAM inputs, the furthest
14.8 um from its pin (box to box) and 64 more than 10 um away, in the
second or third row, and 512 at the cell inputs that the SRAM outputs
drive, the furthest 26.6 um away and 40 more than 10 um away. The first
detailed route left 28 nets over a ratio of check_antennas, which the
antenna rounds cleared; stage 5_2 made 7 routes in 2,028 s with 0 router
violations. The base holds 3,329 sg13g2_antennanp cells, 561 of them from
repair_antennas.

``make check-antenna-gds`` (verification plan, section 7.4) was added for
the measurement. On the first build it read one net over 200 and nothing
else: the D input of u_bank3.memory_data[52] (net24104, a write data bit
with four flip-flop loads and three diodes of repair_antennas) at 200.5 on
Metal3, where its driver joins it only from Metal4. The kit's own deck,
run unchanged on the same GDS, read no item. A reading of the stricter
copy up to 220 stands and is listed.

10.3 ECO bus
------------

The first ECO on the new base (the ECO of 09291e7, without the bus rule) read -0.179
ns at slow under func_150: two result nets ran 50 um on Metal3 on both
neighbouring tracks of the fitter net _18450_, whose extracted capacitance
at slow went from 6.9 fF in the base to 14.7 fF, and the path from
u_fitter.select[19] to u_fitter.g_level[1].g_node[9].winner[6] went from
+0.456 ns in the base to -0.179 ns. The routes of that path's nets were
unchanged. A repair round that sized the worst path's cells after the
route was tried and stopped in its detailed route with DRT-0053, as in
section 9.3, and was taken out. The bus's 248 nets now keep twice the
minimum spacing on Metal2 to Metal5 (``eco/eco.tcl``), and the ECO reads
+0.141 ns at slow, +0.258 ns on res_tready and +1.075 ns on res_tvalid,
with 0 router violations and 0 antenna nets. It sized 12 endpoints of the
base within its margin and touched 302 instances (0.56% of 54,243 without
fill and taps).

The ECO bus's rule stopped ``scripts/layout_fingerprint.tcl`` and
``scripts/check_clock_wires.tcl`` at a call that Tcl can't make; both now
read the rule's layers one by one (6b3fd24, 6f135a9).

10.4 Builds and sign-off
------------------------

The checkout of this record built the base at 5dc7db9 (``make route`` and
``make final``, NUM_CORES 8) and the ECO revision at 188da3e (``make eco
NUM_CORES=8``). Clean clone b, at ``/var/cache/ovl20/cb/main``, built the
base stages up to 5_2 at e42444b and the rest and the ECO revision at
6b3fd24, whose flow files are those of 5dc7db9 and whose ECO is that of
188da3e. Its databases after the tree and its final DEF files of both
revisions were byte-equal to those of this checkout, and its fingerprints
equalled the committed ``runs/fingerprints/base_2_0.txt`` and
``eco_2_0.txt``. ``scripts/signoff_all.sh`` (NUM_CORES 8) then ran the four
configurations whole with ``signoff run --record`` and the own checks on
both layouts at 6b3fd24, with the clock-wire check run again at 6f135a9.

================================= ============ ============ ============ ============
Item                              Base, 137    ECO, 137     Base, 150    ECO, 150
================================= ============ ============ ============ ============
verdict                           PASS         PASS         OPEN, power  OPEN, power
                                                            and ir       and ir
setup func slow                   +0.679 ns    +0.585 ns    +0.046 ns    +0.140 ns
setup func typ / fast             +2.211 /     +1.308 /     +1.895 /     +1.085 /
                                  +2.676 ns    +1.669 ns    +2.360 ns    +1.446 ns
setup shift slow                  +2.370 ns    +2.552 ns    +1.737 ns    +1.919 ns
hold slow / typ / fast            +0.184 /     +0.184 /     +0.184 /     +0.184 /
                                  +0.103 /     +0.103 /     +0.103 /     +0.103 /
                                  +0.050 ns    +0.049 ns    +0.050 ns    +0.049 ns
electrical                        pass         pass         pass         pass
power, IR drop                    57.23 mW,    57.26 mW,    not computed not computed
                                  0.120%       0.120%
DRC, LVS, antenna, equivalence    pass         pass         pass         pass
frozen against the base           none         pass         none         pass
================================= ============ ============ ============ ============

The own checks passed on both layouts: fingerprints against the committed
ones and fingerprint-bad, drop-in against the 1.3 fingerprints and its bad
input, scan shift through eight chains, four-state reset, DR5, read path,
floorplan at 52.8%, clock tree at 2.614 ns of insertion and 0.546 ns of
skew at slow in the base and 2.618 and 0.546 ns in the ECO revision,
spares, TopMetal2, SRAM placement, port slack at both grades (res_tready
+0.370 ns at 150 MHz in the base under the ECO budgets, +0.263 ns in the
ECO revision), and the GDS antenna check on both revisions (0 faults, the
two gates of net24104 at 200.5 standing) and its bad input. The clock-wire
check of the ECO revision stopped on the bus's rule in that run and passed
at 6f135a9 (1,930 clock nets, 0 changed). ``make check-power-grade`` gave
0.131% (62.67 mW) in the base and 0.131% (62.70 mW) in the ECO revision at
6.667 ns, and ``make check-disturbance`` 348 touched instances (0.64% of
54,243). CI's ``.ci/run`` on a clean clone of 6b3fd24 with an empty HOME
passed 28 of 28.

10.5 What failed on the way and what was not checked
----------------------------------------------------

* The two placements of section 10.2 that left diodes far from their pins
  were stopped at the global route; the ECO's repair round that sized the
  fitter path stopped on DRT-0053 (section 10.3).
* The stricter copy of the deck reads 200.5 at one gate pair in both
  revisions, over the kit's limit of 200; it stands within the copy's
  allowance of 220, and the kit's own deck passes the base. No diode was
  added for it.
* 64 diodes at SRAM inputs and 40 at cell inputs lie more than 10 um from
  their pin; the copy of the deck found no fault on their nets.
* The 2.0 layouts of 6e48f4a were not measured here, and neither were the
  1.3 layouts.
* ``make signoff`` and ``make release`` were not run as whole targets: the
  layouts were built stage by stage as in section 10.4 and then judged by
  ``scripts/signoff_all.sh``. ``make release`` would fail on the open rows
  of the 150 MHz configurations.
* The clock tree's skew at slow rose from 0.459 to 0.546 ns against the
  limit of 0.6 ns; its cause was not traced.
