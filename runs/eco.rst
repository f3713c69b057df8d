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

RELEASE_FIGURES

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
- The log of the clean rebuild's trial holds one line
  ``[ERROR STA-0341] incomplete command at end of file.`` after the first
  detailed route, which stopped nothing; its source was not traced.
- The north-edge order rests on an assumed host interface order
  (``eco/north_pins.txt``).
