.. ============================================================================
.. closure.rst   Base revision closed on a clean rebuild
.. ============================================================================

=====================================================================
Run: clean rebuild of the base revision, whole sign-off, own checks
=====================================================================

1 Run
=====

``make signoff NUM_CORES=8`` ran on a fresh clone of commit 3c254b9 with an
empty build folder and no step by hand between, from synthesis to GDS and
then through the whole sign-off (``--record``) and the project's own checks
(``scripts/signoff_all.sh``). It took 95 minutes: 5 minutes to placement, 3
for the clock tree, 9 for global routing, 43 for detailed routing with its
repair and antenna rounds, 2 to GDS, 35 for the sign-off (DRC 30 of them)
and 10 for the own checks. Up to global routing the stages reproduced the
third pass (the same slacks in the global route log), since
their inputs had not changed.

The verdict::

    SIGNOFF PASS overlay_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff_all: every check passed

signoff/pending was empty. The run wrote runs/signoff.csv.

2 Capacitance on the bank capture registers
===========================================

2.1 Cause
---------

On the third pass signoff found one pin over its limit, which the flow had
read as clean::

    capacitance/func/slow_1p08V_125C  u_bank4.read_data[22]$_DFF_P_/Q  300.428 fF (at most 300)
    5_3_repair:  Electrical slow max_capacitance    0 violations

The two reads were compared step by step. Both extract the same database
with the same OpenRCX rules, and the net of that pin (bank_data[278]) holds
0.263163 pF of wire in the flow's SPEF, in the final SPEF after fill and in
signoff's, each scaled by 1.12 at the slow corner. Fill changes nothing on
a signal net. The flow's database read back with its own scaled SPEF gives
the same 300.4 fF::

    Pin u_bank4.read_data[22]$_DFF_P_/Q ^ (corner slow)
    max capacitance    0.3000
    capacitance        0.3004
    Slack             -0.0004 (VIOLATED)

The difference lies in how the flow counted. It listed violations with
``report_check_types -violators``, and that list left the pin out at any
number of digits. OpenSTA compares a limit's slack with zero under an
absolute tolerance of 1e-15 in SI units, which is 1 fF for a capacitance,
so a pin less than 1 fF over its limit is never listed. The strong-driver
rounds read the same list, so this net was never given a driver.

2.2 Fix
-------

``flow/electrical.tcl`` reads the table of the 400 worst pins of each check
and compares the numbers itself, and the flow stops where that table is
full or can't be read. The strong-driver rounds of ``detail_route.tcl`` act
on every net within ``ROUTE_STRONG_MARGIN`` (5%) of a slew or capacitance
limit. ``make check-electrical-reader`` runs the reader on a committed table
from the third pass (1 pin over, 4 within 5%) and on a table whose row can't
be read, which must stop it (CI step electrical-reader).

2.3 Figures
-----------

The strong-driver rounds and the worst capacitance before and after are
listed below.

=========================================== ================ ================
Figure                                      Third pass       Clean rebuild
=========================================== ================ ================
nets given a strong driver, first round     12               18 (and 4 sized)
nets given a strong driver, after antennas  1                2
capacitance pins over, slow (signoff)       1 (300.4 fF)     0
worst capacitance, slow (signoff)           300.4 fF         284.7 fF
setup, func, slow                           +0.096 ns        +0.100 ns
hold, fast                                  +0.025 ns        +0.041 ns
=========================================== ================ ================

3 Figures of the run
====================

The figures of the sign-off run (build/signoff/overlay_engine/report.json)
and of the own checks are listed below. TNS is zero in every mode and
corner.

=================================== =========================== ==============
Figure                              Value                       Limit
=================================== =========================== ==============
setup, func, slow / typ / fast      +0.100 / +2.231 / +2.703 ns 0
setup, shift, slow / typ / fast     +3.990 / +5.320 / +6.074 ns 0
hold, func and shift, slow / typ /  +0.206 / +0.125 / +0.041 ns 0
fast
global route overflow               0                           0
router violations                   0                           0
DRC, kit deck (862 rules)           0 markers                   0
LVS                                 pass (176,863 instances,    pass
                                    51,556 nets, 228 ports)
antenna                             0 nets                      0
slew, capacitance, fanout           0 pins over                 0
static IR drop, VDD / VSS           0.108% / 0.107% (1.29 mV)   3%
clock insertion, slow (own check)   2.654 ns                    2.7 ns
clock skew, slow (own check)        0.555 ns                    0.6 ns
clock slew at typical               59.4 ps                     150 ps
port skew, slow                     0.181 ns                    0.5 ns
utilization (own check, no fill)    52.4%                       60%
die area                            3,163,657 um2               3,163,657 um2
power, workload                     56.7 mW                     none
scan shift, final netlist           8 chains, 6,006 flops, pass every bit
=================================== =========================== ==============

The worst paths of the run are these::

    setup/func/slow_1p08V_125C   +0.100 ns  u_sequencer.read_start[0]$_DFFE_PP_/Q to u_feeder.g_group[1].g_pixel[15].above[1]$_DFF_P_/D
    hold/func/fast_1p32V_m40C    +0.041 ns  u_bank5.memory_data[0]$_DFF_P_/Q to u_bank5.u_sram/A_DIN[0]

The own checks passed: scan shift through all eight chains on the final
netlist, the four-state reset simulation and DR5 on the synthesized
netlist, the floorplan and pin sides on the final layout, the clock tree at
every corner and mode, and TopMetal2.

4 Margins for the ECO
=====================

The ECO freezes the clock tree and the pixel pins, so the base layout must
carry their margins. Insertion delay (2.654 ns) and skew (0.555 ns) are 46
and 45 ps inside their limits at the slow corner, more than the 20 ps below
which the tree would have been rebuilt now.

The base layout was also timed once under the ECO budgets (pixel port
4.75 ns, result stream 3.65 ns, ``eco/constraints/func.sdc``) with
``make port-slack`` on the final database and its SPEF at the RC corners.
The worst slack of each port group is listed below, in ns.

============ ============= ============= ============= =============
Group        Setup, slow   Hold, slow    Setup, fast   Hold, fast
============ ============= ============= ============= =============
pixel in     +0.682        +0.563        +1.695        +0.199
pix_tready   +1.394        +0.740        +1.984        +0.244
res_tready   +1.019        +0.728        +2.518        +0.220
result out   +2.184        +0.461        +2.948        +0.152
============ ============= ============= ============= =============

Every pixel path meets 4.75 ns with 0.68 ns to spare on pins and registers
that the ECO does not move, so no pixel path needed a change in the base
revision. The result stream's figures hold with its pins still on the east
edge; the ECO's own record gives them after the move.

5 Weaknesses closed
===================

The weaknesses of the last record were closed as listed below.

============================================ ==================================================
Weakness                                     Change and the run that shows it
============================================ ==================================================
four-state reset simulation missed a         the handshake inputs are held low after reset and
register cleared by its handshake            csr_arready, csr_bvalid and csr_rvalid are read;
(csr_bvalid with csr_bready high)            the patch that removes csr_bvalid's reset fails it
                                             (400 unknown or wrong control outputs),
                                             ``make check-reset-x-bad``
utilization bound had no bad input           a copy of the placed database with 9,519 extra
                                             buf_16 (62%) fails on utilization alone,
                                             ``make check-utilization-bad``
surviving mutant, inverted SCE of the        changes no port of the RTL; the stitched netlist
fitter's tree clock gate                     with that SCE tied low fails the scan shift
                                             simulation (15 chain checks),
                                             ``make check-scan-shift-bad`` case sce
surviving mutant, stray target_close         changes no output in any mode (the slot it closes
                                             is already closed or free); no test can catch it,
                                             and it stays a survivor of the seed 2 draw
============================================ ==================================================

6 Not run and still open
========================

Density was not checked by the DRC run (signoff's note), and the SRAMs are
black boxes to DRC and LVS. The run was made once, so its repeatability was
seen only in the stages before detailed routing. The comments in
``flow/detail_route.tcl`` and ``flow/repair_route.tcl`` still give a routed
database read back from disk as the reason why repair runs in the routing
session. The ECO's trials (runs/eco_router.rst) showed that the router
fails only after ``extract_parasitics`` has run in its session; the comments
were left as they are, because editing those files would rebuild the base
from its detailed route.
