.. ============================================================================
.. repeatability.rst   Two clean builds of the base compared stage by stage
.. ============================================================================

==============================================
Run: repeatability of the base flow
==============================================

1 Question
==========

A clean build of commit 5882dc0 on another machine, whose figures the
release 1.1 change request gives, did not repeat release 1.0: base instances
without fill 51,338 against 51,319, base setup (func, slow) +0.097 against
+0.100 ns, and in the ECO revision setup +0.039 against +0.075 ns. This run
finds the first stage whose output differs between two clean builds on one
machine.

2 Runs
======

Both builds ran ``make final NUM_CORES=8`` from an empty build folder, on
the same machine type (15 cores, 48 GB), at different paths and with
different environments:

============ ========================== ============================ =============
Build        Checkout                   Environment                  Commit
============ ========================== ============================ =============
a (release)  /var/cache/clean8/main     empty HOME, as CI            3c254b9
b            /var/cache/rep1/main       env -i, HOME of its own      5882dc0
c (1.1)      /var/cache/clean11/main    env -i, HOME of its own      5bc1bb3
============ ========================== ============================ =============

Build c is the start of release 1.1 (``make signoff`` on a clean clone), from
the same RTL through the same stages; its flow scripts differ from a's only
in comments, in the RC-corner scaling moved into ``flow/electrical.tcl`` and
in the stage runner, which sources each script whole.

The flow's inputs are the same in both: 5882dc0 changes only the hand-off
scripts after 3c254b9, which no stage reads, and every stage stamp, which
hashes the stage's inputs, is equal in both folders. Each stage's database was written as DEF and
compared without its date line; the global route guides of 5_1 were listed
net by net and compared.

3 Results
=========

===================== ================================================================
Stage                 a against b
===================== ================================================================
1_synth               the same netlist but for the src attributes, which hold the path
2_1 to 3_2_stitch     identical DEF
3_3_detail_place      identical DEF
4_cts                 identical DEF
5_1_global_route      identical DEF and identical guides (370,548)
5_2_detail_route      first difference, see below
6_final               the same cells and places, pins and power grid; the wires of 7
                      of 51,368 nets differ
===================== ================================================================

The stage 5_2 routes the design once and then again after each repair
round. The first full route and the routes after the resizer round and the
first strong-driver round counted the same violations in every iteration.
The route after the antenna rounds' first strong-driver round was the first
to differ:

.. code-block:: text

    a  [INFO DRT-0199]   Number of violations = 3051.
    b  [INFO DRT-0199]   Number of violations = 3049.

In build c the same route differed as well (3,033 violations in its first
iteration), and the difference then reached the repair rounds that follow:
build c's final layout holds 51,343 instances without fill against a's
51,319, with the same synthesized netlist, rows, pins and power grid.

The nets whose final wires differ between a and b are clknet_leaf_12_core_clk, net23990,
net24411, net25394, net29630, net4062 and u_feeder.g_word[2].u_east_gate.enable.
Sign-off timing (``signoff run --only timing``) of build b against a:

=========================== ============ ============
Figure                      a            b
=========================== ============ ============
setup, func, slow           +0.100309    +0.100309
setup, func, typ / fast     +2.231 / +2.703  the same
setup, shift, slow          +3.990       +3.990
hold, worst (fast)          +0.040957    +0.039456
=========================== ============ ============

4 Diagnosis
===========

Synthesis, floorplan, scan, placement, the clock tree and global routing
repeat exactly, whatever the build folder's path, HOME or the rest of the
environment. Detailed routing does not repeat bit for bit at 8 threads: a
route that follows a repair round on a routed database ends, on a handful
of nets, on other wires. Its inputs (the database, guides and settings) are
the same, and no file is read while another process writes it (each child
extraction writes its own files, and a lock now keeps a second run out of a
running stage). The cause was not found inside the router; an order that
depends on thread timing or on memory addresses is the likely one. The
spread it leaves on this machine is 1.5 ps of hold at the fast corner and
none of setup.

The build on the other machine differs further upstream (a different count
of instances without fill), which no stage order here explains. Its spread
was 3 ps of base setup and 36 ps of setup in the ECO revision. The ECO
revision of release 1.1 keeps more than that in hand, and its figure is
given in runs/functional_eco.rst.

5 What was not checked
======================

The router was not run twice on one database in one folder, nor at one
thread, to separate thread order from memory layout, because each route of
stage 5_2 takes about 40 minutes at 8 threads. The other machine's build
was not available to compare stage by stage.
