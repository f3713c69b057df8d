.. ============================================================================
.. eco.rst   ECO revision: result stream on the north edge
.. ============================================================================

=====================================================================
Run: ECO revision on the routed base, trials and the release run
=====================================================================

1 Run
=====

``eco/eco.tcl`` (``make eco``) reads the routed base database, places the
35 res_* pins on Metal2 at the west half of the north edge in the order of
``eco/north_pins.txt``, adds repeater chains along the route through the
central gap (specification, section 9), legalizes only the new cells,
routes the changed nets, reads the result at the RC corners in a child
session, repairs what is within 5% of a limit or short of time, runs the
antenna rounds, counts the changes against the base and writes the views.
It was developed on the third pass's database and then run on the base of
the clean rebuild (runs/closure.rst). Routing a database read back from
disk is settled in runs/eco_router.rst.

2 Trials
========

The trials that decided the script are listed below. The first four ran on
the third pass's database, the last on the clean rebuild's.

=============================== ============================================= ==============================================
Trial                           Result                                        Change that followed
=============================== ============================================= ==============================================
buf_4 every 300 um on all 35    res_tready -0.295 ns at slow (u_combiner.     res_tready gets buf_16 every 600 um: its wire
nets                            out_word[2]), outputs +0.367 ns               is not RC-limited, so fewer and stronger
                                                                              stages are faster
buf_16 on res_tready            res_tready +0.421 ns, outputs +0.357 ns; the  the dont_touch mark of a register is lifted
                                strong-driver round stopped on ODB-0370       while its pin moves
                                (a register load marked dont_touch)
strong drivers allowed          224 touched, router 0, antenna 0, every       none; the layout went to a sign-off trial
                                port group positive at both corners
sign-off trial of that layout   structure, equiv and frozen logic failed:     the ports keep their nets, and the drivers or
                                35 driver fights, 34 loops, res_tready's      loads move to new nets; write_verilog names a
                                chain undriven                                port's net after the port, so a port moved to a
                                                                              new net left its old net wired to it too
clean rebuild's base            214 touched, router 0, antenna 0; lock,       none
                                structure, equiv, frozen, placement,
                                parasitics, electrical, slack, clocks, sdc,
                                antenna and routing pass
=============================== ============================================= ==============================================

The tool's own lines of the failed sign-off trial::

    FAIL  structure  fail drivers: 35 nets with drivers that can fight not listed under [[allow]] what = "drivers": res_tdata[0], ...
    FAIL  equiv      fail outputs: 34 of 76 outputs differ from the synthesised netlist: res_tlast, res_tvalid, ...
    FAIL  frozen     fail logic: 35 changes: u_combiner.out_valid (its logic differs from nothing on), ...

3 Release run
=============

``make release NUM_CORES=8`` on commit bf3afdc kept the base stages of
the clean rebuild (runs/closure.rst), ran the ECO on its final database,
both sign-off configurations side by side with ``--release``, which
compares the figures with runs/signoff.csv, and the own checks on both
layouts, in 23 minutes. Its verdicts::

    SIGNOFF PASS overlay_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS overlay_engine_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  disturbance 214 instances touched, within 4% of 51,319 (2,052)
    signoff_all: every check passed

The same layouts went through ``make signoff`` on commit 2215869 before it,
which wrote the record of both configurations in runs/signoff.csv. Every
figure of the release run equals that run's. That run failed only the
exceptions check of the ECO, on two case analyses of
``eco/constraints/func.sdc`` without a written reason, which were added.

3.1 Changes
-----------

The ECO's changes against the base, from its own count and from signoff's
frozen check, are listed below.

=================================== ============================================
Figure                              Value
=================================== ============================================
instances added                     214 sg13g2_buf_4 and sg13g2_buf_16 repeaters
instances resized, moved, removed   0, 0, 0
touched, without fill               214 of 51,319 (0.42%), limit 4% (2,052)
touched, with fill                  214 of 176,863 (0.12%)
nets routed again (signoff)         315
frozen logic, clock tree, pins,     0 changes each, res_* pins excepted
outline, ports
SRAM placement (own check)          8 of 8 unchanged
router violations, antenna nets     0, 0
=================================== ============================================

3.2 Port slack before and after
-------------------------------

The worst slack of each port group under the ECO budgets at the slow
corner, on the base (pins on the east edge, ``make port-slack``) and on the
ECO layout (``eco/report.tcl``), is listed below in ns.

============ ============ ============ ============ ============
Group        Base, setup  ECO, setup   Base, hold   ECO, hold
============ ============ ============ ============ ============
pixel in     +0.682       +0.679       +0.563       +0.565
pix_tready   +1.394       +1.397       +0.740       +0.738
res_tready   +1.019       +0.407       +0.728       +1.258
result out   +2.184       +0.424       +0.461       +1.515
============ ============ ============ ============ ============

The result stream lost 0.61 ns on res_tready and 1.76 ns on its outputs to
the route of about 1,900 um, and kept 0.41 ns and 0.42 ns. At the fast
corner every group has more than 1.69 ns of setup slack and more than
0.19 ns of hold slack.

3.3 Figures
-----------

The figures of the ECO's sign-off and own checks are listed below. TNS is
zero in every mode and corner.

=================================== =========================== ==============
Figure                              Value                       Limit
=================================== =========================== ==============
setup, func, slow / typ / fast      +0.075 / +1.330 / +1.695 ns 0
setup, shift, slow / typ / fast     +3.990 / +5.320 / +6.074 ns 0
hold, both modes, slow / typ / fast +0.187 / +0.113 / +0.035 ns 0
DRC, kit deck (862 rules)           0 markers                   0
LVS                                 pass (176,977 instances,    pass
                                    51,770 nets, 228 ports)
antenna                             0 nets                      0
slew, capacitance, fanout           0 pins over                 0
static IR drop, VDD / VSS           0.108% / 0.108% (1.29 mV)   3%
clock insertion, slow (own check)   2.674 ns                    2.7 ns
clock skew, slow (own check)        0.555 ns                    0.6 ns
port skew, slow                     0.163 ns                    0.5 ns
equivalence                         76 outputs and 6,006        proved
                                    registers proved equal to
                                    the synthesized netlist
utilization (own check, no fill)    52.5%                       60%
power, workload                     56.8 mW                     none
scan shift, final netlist           8 chains, 6,006 flops, pass every bit
=================================== =========================== ==============

The worst setup path at slow is inside the base logic, as in the base
revision (u_sequencer.read_start[0] to a pixel register of the mirror
feeder, +0.075 ns against +0.100 ns on the base). The worst hold path at
fast is the SRAM data input of bank 5, +0.035 ns against +0.041 ns.


4 Weaknesses and what was not run
=================================

- The router moved wires of neighbouring nets, clock nets among them:
  9 clock nets of the third pass's trial had routing that differed from the
  base's DEF, and its insertion delay at slow rose from 2.653 to 2.677 ns
  (23 ps inside the limit). The frozen clock tree check compares cells,
  places and sinks, not wires, so only the own clock tree check sees this.
- The resizer can't repair a database read back from disk: repair_design
  stopped with RSZ-0074 on a net that the ECO never touched, most likely on
  guides that the base's routed repair rounds left stale. The script sizes
  and buffers by hand instead.
- The log of the clean rebuild's trial (4 threads) held one line
  ``[ERROR STA-0341] incomplete command at end of file.`` after the first
  detailed route, which stopped nothing. The release run's log (8 threads)
  has none, and the source was not traced.
- The north-edge order rests on an assumed host interface order
  (``eco/north_pins.txt``).
