# Overlay target registration engine

`overlay_engine` measures overlay and tool-induced shift of one overlay
metrology target. It takes the four regions of interest of a target in two
orientations on a 64-bit AXI4-Stream pixel port, finds each region's center
of symmetry by mirror correlation over 24 lanes, fits the peak to 1/256
pixel, and returns overlay and TIS per axis as five 32-bit words on an
AXI4-Stream result port. Registers sit on an AXI4-Lite port on a divided
clock. It is one flat block in IHP SG13G2 at 137 MHz with eight
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, built by OpenROAD-flow-scripts
through synthesis and by the project's own Tcl stages after it.

It is delivered in two revisions. The base revision has the result stream
on the east edge. The ECO revision (`eco/eco.tcl`, run on the routed base
database) moves the result stream to the west half of the north edge and
tightens the pixel and result budgets to 4.75 and 3.65 ns. The current
release, 1.3, is register-map revision 1.3: DROPS counts to 65535 and then
holds, where it wrapped before. It is a metal-only change on both layouts of
release 1.2 (`metal_eco/`, `make metal-eco`): 26 of the spare cells that
release 1.2 placed, with new wires on Metal2 to Metal4 and vias on Via1 to
Via3. Every instance, fill, tie and tap cell stands as in release 1.2, and
Via4 and every layer above it keep the shapes of release 1.2, so a chip
revision remakes the masks Metal1 to Metal4 and Via1 to Via3 only. Release
1.2 is the full-mask layout of the release 1.1 design, built afresh from
the 1.1 RTL by a flow whose layouts repeat; `rtl/` holds the 1.3 RTL, and
`make base-rtl` writes the 1.1 RTL that the base flow builds. Every
release, with its commit, runs, figures and weaknesses, is listed in
`runs/releases.rst`.

| Base revision 1.3 | ECO revision 1.3 |
|---|---|
| ![Base layout 1.3](runs/pictures/final_1_3.png) | ![ECO layout 1.3](runs/pictures/final_eco_1_3.png) |

The pictures show the routed layouts of release 1.3 with their cells
colored by unit: lanes orange, mirror feeder green, peak fitter blue,
combiner magenta, pixel port cyan, bank registers yellow, register port red
and SRAMs grey. The 26 spare cells that the change uses are the large black
squares, in clusters 32 (the hub, south of the lane strip), 4, 3 and 12,
and the wires of the nets whose pins it moved are blue. The free spare
clusters are bright red. Both are drawn larger than they are. In the ECO
revision the result pins sit at the top of the central gap and the ECO's
repeaters are small black squares. Repair and clock buffers and cells
renamed by flat synthesis are grey. The layouts of release 1.2 are in
`runs/pictures/final_1_2.png` and `final_eco_1_2.png`.

## Targets and measured results

The targets of the specification against the measured results of both
revisions of release 1.3 are listed below, with release 1.2 beside them.
The 1.3 figures come from `make signoff NUM_CORES=12` on clean clone r13
at b8939be, whose 1.2 layouts were built at 2569066 and matched the
committed fingerprints, and are given with its run in
`runs/release_1_3.rst`. The 1.2 figures come from `make signoff` on clean
clone b at cb4e967 (`runs/release_1_2.rst`).

| Target | Limit | Base 1.3 | ECO 1.3 | Base 1.2 | ECO 1.2 |
|---|---|---|---|---|---|
| Setup at 7.30 ns, func, slow / typ / fast | >= 0 ns | +0.156 / +2.305 / +2.732 ns | +0.153 / +1.274 / +1.654 ns | +0.156 / +2.305 / +2.739 ns | +0.153 / +1.274 / +1.655 ns |
| Setup, shift at 40 ns, slow / typ / fast | >= 0 ns | +4.060 / +5.277 / +5.941 ns | +4.060 / +5.277 / +5.941 ns | +4.062 / +5.278 / +5.942 ns | +4.062 / +5.278 / +5.942 ns |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | 0 |
| Hold, both modes, slow / typ / fast | >= 0 ns | +0.218 / +0.119 / +0.050 ns | +0.219 / +0.119 / +0.050 ns | +0.218 / +0.119 / +0.050 ns | +0.219 / +0.119 / +0.050 ns |
| New paths into DROPS (stage, flow constraints, slow setup / fast hold) | >= 0 ns | +0.989 / +0.466 ns | +0.948 / +0.474 ns | none | none |
| Pixel port budget, in and out (func) | 3.65 ns base, 4.75 ns ECO | met (sign-off) | in +0.580, out +1.020 ns | met; under 4.75 ns: in +0.579, out +1.021 ns | in +0.580, out +1.020 ns |
| Result stream budget, in and out (func) | 2.92 ns base, 3.65 ns ECO | met (sign-off) | in +0.335, out +0.237 ns | met; under 3.65 ns: in +0.961, out +2.163 ns | in +0.335, out +0.237 ns |
| Clock insertion delay (own check, slow) | <= 2.7 ns | 2.586 ns | 2.588 ns | 2.585 ns | 2.588 ns |
| Clock skew, registers and SRAM clock pins (own check, slow) | <= 0.6 ns | 0.545 ns | 0.543 ns | 0.545 ns | 0.543 ns |
| Clock nets' wires against the start (own check) | unchanged, none grown | 1,954 unchanged (base 1.2) | 1,954 unchanged (ECO 1.2) | none | 1,954 unchanged |
| Static IR drop, worst rail | <= 3% | 0.162% | 0.162% | 0.162% | 0.162% |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| DRC (kit deck), LVS | clean | 0 markers, pass | 0 markers, pass | 0 markers, pass | 0 markers, pass |
| Antenna | clean | 0 nets | 0 nets | 0 nets | 0 nets |
| Slew, capacitance, fanout | within limits | 0 pins over | 0 pins over | 0 pins over | 0 pins over |
| Utilization at 1.4:1 (own check, no fill, spares counted) | 52% planned, <= 60% | 52.6% | 52.7% | 52.6% | 52.7% |
| Die area | <= 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 |
| Cells added, removed, resized or moved | 0 (1.3), <= 4% of the base (ECO) | 0; 64 nets rerouted | 0; 64 nets rerouted | new layout | 214 (0.41% of 51,854) |
| Spare cells used, left | none | 26, 280 | 26, 280 | 0, 306 | 0, 306 |
| Frozen table against the start | unchanged | base layers, ports, pins, outline, clock tree, Via4 to TopMetal2 (base 1.2) | the same (ECO 1.2) | none (full mask) | logic, clock tree, outline, pins; res_* excepted |
| Layout fingerprint (own check, every layer) | 1.2: equal; 1.3: 1.2 outside the change's layers | Via1 to Metal4 changed, rest equal to base 1.2 | the same against ECO 1.2 | equal (runs/fingerprints/base_1_2.txt) | equal (runs/fingerprints/eco_1_2.txt) |
| Equivalence to the synthesized netlist | proved | 76 outputs, 6,007 registers (1.3 RTL) | 76 outputs, 6,007 registers (1.3 RTL) | 76 outputs, 6,007 registers (1.1 RTL) | the same |
| Logic cells (signoff's size) | about 31,000 (62,000 ceiling) | 34,098 at LANES = 24 (1.3 RTL) | the same netlist | 34,002 (1.1 RTL) | the same netlist |
| Power, sustained workload | none | 57.46 mW | 57.50 mW | 57.46 mW | 57.50 mW |
| Mean cycles a target, sustained workload | <= 10,500 | 6,453 | 6,453 | 6,453 | 6,453 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 100% | 96.7%, 100% | 96.7% (29 of 30), 100% | 96.7%, 100% |
| Scan shift through eight chains, final netlist | every bit in place | pass, 6,007 flops | pass, 6,007 flops | pass, 6,007 flops | pass, 6,007 flops |
| TopMetal2 | nothing drawn | 0 shapes | 0 shapes | 0 shapes | 0 shapes |

Release 1.3 is signed off on both revisions, from one clean clone (r13):
`make signoff` at b8939be gave SIGNOFF PASS for `overlay_engine` and
`overlay_engine_eco` (30 passed each) and for both 1.2 configurations,
with every own check of the four layouts passing, and `make release` in
the same clone at 2fe8efe, the commit of its record, gave SIGNOFF PASS
with `--release` for both 1.3 configurations (31 passed each, the record
among them), with every own check passing again, the check of each 1.3
layout against its committed fingerprint among them. The 1.2 layouts in
that clone matched the committed fingerprints of release 1.2 on every
layer. The worst setup path is still u_sequencer.read_start[0] to the
feeder's pixel registers (+0.156 ns in base 1.3); the new paths of the
change keep at least +0.948 ns at slow in the stage's read.

## Open

- Review findings of release 1.3 still open (design review, section 5.1):
  the stage has no antenna repair without diodes and fails on a
  violation instead (G7, none occurred); register outputs that gain a long
  branch are held only to the kit's limits (roi_drop 0.65 ns of slew at
  slow, G6); the stage takes only wholly free spare clusters, and cluster
  32 is the only one south of the lane strip (G8).
- res_tvalid keeps +0.237 ns under the 3.65 ns budget in ECO revision 1.2
  (+0.359 ns in 1.1, +0.424 ns in 1.0): traced in `runs/release_1_2.rst`,
  not mended, and unchanged by the metal-only change.
- Stage 5_2 still makes 9 detailed routes (15 in release 1.1), most of them
  antenna and strong-driver rounds, and stage 5_3 one more.
- The north-edge pin order rests on an assumed host-interface order, which
  must be checked once that block's order is issued (`eco/north_pins.txt`).
  It is not part of the sign-off.
- The known weaknesses are listed in `runs/releases.rst`, section 5.

## Test command

CI runs `bash .ci/run`, which calls `make ci` (scripts/ci.sh). It runs, in
order: the tools' presence (a mount namespace among them), the case
generator's check, the model's self-check, `signoff run
signoff/overlay_engine.toml --only lock,design,bench,mutants,coverage` on
the RTL in `rtl/`, the four-state reset simulation on the RTL and on its
two bad inputs, the bench's bad inputs (BACKPRESSURE and a DROPS that
wraps), the DR5 check's bad input, the electrical report reader, `make
base-rtl` and its bad patch, the metal-only change's wire report on its bad
inputs, the synthesis of `rtl/`, the flow through placement (`make
ci-flow`), the DR5 check and the four-state reset simulation on that
synthesis, the constraint check's bad input (a register taken off its
clock), the floorplan check's bad inputs, the TopMetal2 check's bad input,
the scan shift simulation, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, N failed`; dry runs of
b8939be and e334afd on clean clones with an empty HOME passed 21 of 21 in
about 15 and 18 minutes on 8 threads.

`make signoff` builds both layouts of release 1.2 from the committed files
(the base flow on the 1.1 RTL that `make base-rtl` writes, and the ECO
revision on it with `make eco`), then release 1.3 on each with `make
metal-eco`, which first holds each 1.2 layout to its committed fingerprint
in `runs/fingerprints/`. It then runs the four sign-off configurations
side by side (`overlay_engine_1_2`, `overlay_engine_eco_1_2`,
`overlay_engine` and `overlay_engine_eco`, the last two for release 1.3)
and the own checks on all four layouts (`scripts/signoff_all.sh`). `make
release` runs the two 1.3 configurations with `signoff run --release`,
which compares the figures with `runs/signoff.csv` that `make signoff`
writes, and the own checks again. Every openroad stage runs through
`flow/fixed_path.sh`, at one fixed path and environment. `make handoff`
writes the hand-off views of both 1.2 revisions and `make
handoff-metal-eco` those of both 1.3 revisions (Overlay engine: integration
notes, section 7). `make picture-metal-eco`, `make picture-final` and `make
picture-eco` draw the layout pictures.

## Tools

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off tool: bench, mutants, coverage, timing, layout and decks |
| OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, OpenSTA | synthesis, floorplan to placement, own checks |
| IHP SG13G2 PDK (`$PDK_ROOT`) | cells, SRAM views and models |
| Verilator, Icarus Verilog | bench, four-state reset and scan shift simulations |
| KLayout and its Python module (`$PYTHON_EXE`) | GDS from the final DEF, TopMetal2 check, layout pictures |
| Python 3.11 (standard library) | reference model and case generator |

`build/` holds every result. It may be a link to a cache folder, and every
stage is rebuilt from the committed files by `make`.

## Layout of the repository

| Path | Content |
|---|---|
| `doc/` | specification, interface datasheet, integration notes, review log, test plan, model |
| `rtl/` | RTL, one module per file |
| `tb/` | top-level testbench |
| `model/` | reference model and case generator |
| `tests/cases/` | generated bench cases and bad inputs of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` and of the flow |
| `flow/` | flow settings, stage scripts and hand-off views |
| `metal_eco/` | metal-only ECO of release 1.3, the RTL patch that the base flow takes back out and the 1.1 RTL's hashes |
| `eco/` | result-stream ECO script, shared ECO procedures, clock-wire hold, north-edge pin order and the ECO's func SDC |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configurations of both revisions of releases 1.2 (`*_1_2.toml`) and 1.3, the ECO budgets and the locked limits |
| `runs/` | run table, run records, the releases by commit and the layout fingerprints |
