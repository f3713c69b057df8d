.. ============================================================================
.. eco_clock_wires.rst   Clock net wires moved by the release 1.0 ECO
.. ============================================================================

===================================================
Run: clock net wires of the release 1.0 ECO
===================================================

1 Question
==========

The requirements freeze the clock tree in the ECO, but signoff's [frozen]
clock_tree check compares cells, places and sinks, not wires. The ECO of
release 1.0 raised the own check's insertion delay at slow from 2.654 to
2.674 ns (runs/eco.rst, section 3), and its trial was already seen to move
wires of 9 clock nets (runs/eco.rst, section 4). This run finds which clock
wires the ECO route moved, where, and whether the rise comes from those
wires or from the extraction of unmoved ones.

2 Check
=======

``scripts/check_clock_wires.tcl`` reads a start and a revised database and
compares the wires of every clock net. The clock nets are traced from
core_clk and cfg_clk through buffers, inverters and clock gates, and every
net marked CLOCK is added. On both release 1.0 databases the trace and the
CLOCK marks give the same 1,944 nets, ending on 6,014 clock pins (6,006
registers and 8 SRAMs). Each net's dbWire is read opcode by opcode as odb's
shape iterator reads it, so every segment (as its rectangle), patch and via
(name and place) is compared as a set with counts. Names in
CLOCK_WIRES_GROW may gain shapes but lose none. Nothing in the check
extracts, because extraction rewrites the stored wires (runs/eco_router.rst,
section 3).

On the base compared with itself the check passes:

.. code-block:: text

    PASS  start: 1944 clock nets (1944 traced from core_clk cfg_clk, 1944 marked CLOCK), 6014 clock pins of registers and SRAMs
    clock_wires: 1944 clock nets, 0 changed
    PASS  wires and vias of 1944 clock nets unchanged
    check_clock_wires: PASS

3 Clock wires moved by the ECO
==============================

With build/flow/6_final.odb as the start and build/eco/6_final.odb as the
revision, the check fails on 9 nets:

.. code-block:: text

    changed  clknet_5_6_0_core_clk_regs                           removed    3  added    5  box (1017.020 1041.080) (1018.180 1116.040) um
    changed  clknet_5_27__leaf_u_feeder.g_group\[2\].group_clock  removed   13  added   17  box (1268.975 712.170) (1291.825 738.935) um
    clock_wires: 1944 clock nets, 9 changed
    FAIL  9 clock nets changed their wires or vias: clknet_0_g_lane\[9\].u_lane.score_clock, ...
    check_clock_wires: FAIL (1)

The ECO's repeaters were located in the ECO database (the 214 cells
missing from the base, eco_res_*_N). Stages 4 to 7 stand in the west half
of the central gap (x 866 to 1,049 um, y 679 to 1,351 um), and stages 1 to
3 along the lane strip eastward (x 875 to 1,828 um, y 644 to 898 um). The
moved nets are listed below with their number of shapes in the base, the
box of their changed shapes, the repeaters inside that box (2 um margin)
and the total capacitance of each in the two SPEF files.

====================================================== ===== ================= ============================ ====================== =================
Net                                                    Base  Removed / added   Changed shapes, x and y      ECO repeaters in the   Capacitance, base
                                                                               (um)                         box                    / ECO (fF)
====================================================== ===== ================= ============================ ====================== =================
clknet_0_g_lane[9].u_lane.score_clock                  37    6 / 4             868.7-876.6, 1073.8-1087.5   tdata_0_6              24.5 / 27.0
clknet_0_g_lane[10].u_lane.accumulate_clock            27    7 / 5             945.0-945.7, 1012.1-1094.2   tdata_13_5, tdata_15_5 19.5 / 24.4
clknet_2_2__leaf_g_lane[10].u_lane.score_clock         44    3 / 9             948.4-952.9, 1045.3-1126.5   tdata_14_5, tdata_16_5 27.9 / 29.2
clknet_5_6_0_core_clk_regs                             77    3 / 5             1017.0-1018.2, 1041.1-1116.0 tdata_30_5             154.5 / 161.5
clknet_5_10__leaf_u_feeder.g_group[3].group_clock      28    7 / 9             1040.5-1050.9, 712.2-738.9   tdata_3_4, tdata_5_4   24.1 / 24.5
clknet_5_25_0_u_feeder.g_group[1].group_clock          27    3 / 6             1179.7-1185.2, 727.8-766.6   tdata_4_3, 14_3, 15_3  19.4 / 19.3
clknet_5_27__leaf_u_feeder.g_group[2].group_clock      19    13 / 17           1269.0-1291.8, 712.2-738.9   tvalid_3               13.6 / 10.9
clknet_0_g_lane[17].u_lane.product_clock               26    2 / 6             1460.6-1461.3, 764.3-788.5   tdata_15_2             16.1 / 15.6
clknet_2_1__leaf_g_lane[19].u_lane.score_clock         34    8 / 13            1707.7-1732.4, 708.4-731.3   tdata_25_1             18.0 / 20.0
====================================================== ===== ================= ============================ ====================== =================

Every moved net lies on the result bus's route. The first four sit in the
west half of the central gap, south of the bank 0 and 1 row, where the bus
runs down to the strip. The other five sit on the lane strip between the
foot of the gap and x 1,732 um, where it runs east to the result slice.
Each box holds at least one new repeater, and in each net at least one
removed shape now has an ECO net's shape on the same layer within 0.21 um,
so the router gave the clock wire's track or via place to a result bus
wire and rerouted the clock net around it. The moves are reroutes with
jogs or a change of layer, so they change the wire length.

4 Extraction of the unmoved clock nets
======================================

Both 6_final.spef files come from extract_parasitics in the session that
wrote the final database, after it was saved. The extraction repeats on
unchanged wires: 5_3_repair.spef and 6_final.spef of the base give the
same total capacitance on all 1,944 clock nets. Between the base and the
ECO, the total capacitance of the clock nets changes as listed below.

======================= ====== ================= =========================
Clock nets              Count  Capacitance       Sum of the change
                               changed
======================= ====== ================= =========================
wires moved             9      9                 +14.6 fF
wires unchanged         1,935  215               +146.9 fF (-0.7 to +15.2)
======================= ====== ================= =========================

Of the 215 unmoved nets whose capacitance changed, 210 have a shape within
0.5 um of an ECO net's shape (crossing or beside it) and all are within
20 um, while 1,655 of the 1,720 unchanged ones are more than 20 um from
any. The change is therefore the coupling to the new result bus wires. It
reaches the upper levels of the tree (clknet_1_1_0_core_clk_regs 26.9 to
42.1 fF, clknet_1_1_1_core_clk_regs 22.0 to 29.9 fF, clknet_1_1_0_core_clk
35.0 to 39.7 fF), whose delay every sink below them sees. Most of the
added clock capacitance, and so most likely most of the insertion rise,
comes from the extraction of unmoved clock wires beside the new bus, which
a wire freeze can't prevent. The moved wires add about a tenth of it.

5 Bad inputs
============

``tests/cases/clock_wires_bad/move_wire.tcl`` writes three copies of the
base, each with one net's wire decoded and encoded again. The check gave
the results listed below.

========================================== ===================== =======
Copy (CLOCK_WIRES_GROW)                    Change                Check
========================================== ===================== =======
moved.odb                                  cfg_clk Metal3        FAIL
                                           segment moved 0.42 um
                                           north (one track)
grown.odb (clkleaf_far_027044)             2 um branch added     PASS
grown.odb (none)                           2 um branch added     FAIL
grow_lost.odb (clkleaf_far_027044)         branch added, Via1_XY FAIL
                                           at (1137.6, 867.3)
                                           removed
========================================== ===================== =======

.. code-block:: text

    changed  clkleaf_far_027044                                   removed    1  added    1  box (1133.180 867.155) (1137.745 867.445) um
    FAIL  clkleaf_far_027044 may only grow, but lost 1 of its start shapes (gained 1)

A missing revision, a file that is no database and a CLOCK_WIRES_GROW
name that is no clock net each fail as well.

6 Not checked
=============

- The insertion delay was not measured with the moved nets' base
  parasitics spliced into the ECO's SPEF, so the split of the 20 ps rise
  between the two causes rests on capacitance, not on timing.
- The capacitance figures are totals from the SPEF (ground and coupling).
  The per-node values were not compared.
- The ECO nets taken for the route are those on the new repeaters and the
  res_* ports. Wires of other nets that the router moved were not located.
- A branch that splits an existing segment at its tap point changes that
  segment, so the check will report it as lost, although the metal is
  the same. The check compares shapes, not merged metal.
- The tree is traced through cells named sg13g2_buf_*, sg13g2_inv_* and
  sg13g2_*lgcp_*. A clock mux or another cell type in a later tree would
  stop the trace, and only its CLOCK marks would then add its nets.
