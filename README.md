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
release, 1.2, is a new full-mask layout of the release 1.1 design (STATUS
bit 3, BACKPRESSURE, and 34 clusters of spare cells): both revisions are
built afresh from the 1.1 RTL by a flow whose layouts repeat, with the spare
clusters placed by the flow (stage `3_2_spares`). It is not the base layers
of release 1.1. `rtl/` holds the RTL of register-map revision 1.3 (DROPS
holds at 65535), which release 1.3 is to make by a metal-only ECO; `make
base-rtl` writes the 1.1 RTL that the base flow builds. Every release, with
its commit, runs, figures and weaknesses, is listed in `runs/releases.rst`.

| Base revision 1.2 | ECO revision 1.2 |
|---|---|
| ![Base layout](runs/pictures/final_1_2.png) | ![ECO layout](runs/pictures/final_eco_1_2.png) |

The pictures show the routed layouts of release 1.2 with their cells
colored by unit: lanes orange, mirror feeder green, peak fitter blue,
combiner magenta, pixel port cyan, bank registers yellow, register port red
and SRAMs grey. The spare cells are bright red and drawn larger than they
are. In the ECO revision the result pins sit at the top of the central gap
and the ECO's repeaters are black. Repair and clock buffers and cells
renamed by flat synthesis are grey.

## Targets and measured results

The targets of the specification against the measured results of both
revisions of release 1.2 are listed below, with release 1.1 beside them.
The 1.2 figures come from `make signoff NUM_CORES=8` on a clean clone (b)
whose layouts were built at f919abb to c977872 and whose sign-off ran at
cb4e967; a second clean clone (a) at a path of other length built the same
layouts, equal in every layer (`runs/release_1_2.rst`). The 1.1 figures
come from `make signoff` on a clean clone at 4078fbd
(`runs/functional_eco.rst`).

| Target | Limit | Base 1.2 | ECO 1.2 | Base 1.1 | ECO 1.1 |
|---|---|---|---|---|---|
| Setup at 7.30 ns, func, slow / typ / fast | >= 0 ns | +0.156 / +2.305 / +2.739 ns | +0.153 / +1.274 / +1.655 ns | +0.079 / +2.224 / +2.699 ns | +0.178 / +1.334 / +1.697 ns |
| Setup, shift at 40 ns, slow / typ / fast | >= 0 ns | +4.062 / +5.278 / +5.942 ns | +4.062 / +5.278 / +5.942 ns | +4.003 / +5.326 / +6.073 ns | +4.003 / +5.326 / +6.073 ns |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | 0 |
| Hold, both modes, slow / typ / fast | >= 0 ns | +0.218 / +0.119 / +0.050 ns | +0.219 / +0.119 / +0.050 ns | +0.193 / +0.116 / +0.038 ns | +0.171 / +0.103 / +0.031 ns |
| Pixel port budget, in and out (func) | 3.65 ns base, 4.75 ns ECO | met (sign-off); under 4.75 ns: in +0.579, out +1.021 ns | in +0.580, out +1.020 ns | met; under 4.75 ns: +0.686, +1.390 ns | +0.688, +1.387 ns |
| Result stream budget, in and out (func) | 2.92 ns base, 3.65 ns ECO | met (sign-off); under 3.65 ns: in +0.961, out +2.163 ns | in +0.335, out +0.237 ns | met; under 3.65 ns: +0.962, +2.095 ns | +0.358, +0.359 ns |
| Clock insertion delay (own check, slow) | <= 2.7 ns | 2.585 ns | 2.588 ns | 2.654 ns | 2.675 ns |
| Clock skew, registers and SRAM clock pins (own check, slow) | <= 0.6 ns | 0.545 ns | 0.543 ns | 0.555 ns | 0.555 ns |
| Clock nets' wires against the base (own check) | unchanged | none | 1,954 unchanged | 1 leaf grown (against the start) | 1,944 unchanged |
| Static IR drop, worst rail | <= 3% | 0.162% | 0.162% | 0.108% | 0.108% |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| DRC (kit deck), LVS | clean | 0 markers, pass | 0 markers, pass | 0 markers, pass | 0 markers, pass |
| Antenna | clean | 0 nets | 0 nets | 0 nets | 0 nets |
| Slew, capacitance, fanout | within limits | 0 pins over | 0 pins over | 0 pins over | 0 pins over |
| Utilization at 1.4:1 (own check, no fill, spares counted) | 52% planned, <= 60% | 52.6% | 52.7% | 52.6% | 52.7% |
| Die area | <= 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 |
| Instances touched (own check, without fill) | <= 4% of the base (ECO) | new layout | 214 (0.41% of 51,854) | 26 of the start, spares apart | 226 (0.44% of 51,781) |
| Frozen table | unchanged | none (full mask) | logic, clock tree, outline, pins; res_* excepted | ports, clock tree, outline, pins, placement | logic, clock tree, outline, pins |
| Layout fingerprint (own check, every layer) | equal to the committed one | equal (runs/fingerprints/base_1_2.txt) | equal (runs/fingerprints/eco_1_2.txt) | none | none |
| Equivalence to the synthesized netlist | proved | 76 outputs, 6,007 registers (1.1 RTL) | 76 outputs, 6,007 registers | 76 outputs, 6,007 registers | 76 outputs, 6,007 registers |
| Logic cells (signoff's size) | about 31,000 (62,000 ceiling) | 34,002 at LANES = 24 | the same netlist | 34,002 | the same netlist |
| Power, sustained workload | none | 57.46 mW | 57.50 mW | 56.75 mW | 56.81 mW |
| Mean cycles a target, sustained workload | <= 10,500 | 6,453 | 6,453 | 6,453 | 6,453 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Scan shift through eight chains, final netlist | every bit in place | pass, 6,007 flops | pass, 6,007 flops | pass, 6,007 flops | pass, 6,007 flops |
| TopMetal2 | nothing drawn | 0 shapes | 0 shapes | 0 shapes | 0 shapes |

Release 1.2 is signed off on both revisions: `make signoff` gave SIGNOFF
PASS for `overlay_engine_1_2` (29 passed) and `overlay_engine_eco_1_2` (30
passed), and `make release` in the same clone at f7e2598 gave SIGNOFF PASS
with `--release` (30 and 31 passed, the record among them), with every own
check of both layouts passing in both runs. The worst setup path
is still u_sequencer.read_start[0] to the feeder's pixel registers, +0.156
ns in the base (+0.079 ns in 1.1) and +0.153 ns in the ECO revision.

## Open

- Release 1.3 (DROPS holds at 65535, register-map revision 1.3) is not
  made. The RTL, bench, model and documents hold it, and the metal-only
  stage (`metal_eco/`) passed on the layouts of release 1.1, but its one
  trial on base revision 1.2 missed setup on the new CLEAR path by 0.366 ns
  at slow and drew 2 shapes on Metal5, which the 1.3 frozen table keeps
  (`runs/release_1_3.rst`). Findings G1 to G10 of the design review,
  section 5, are open; `make signoff` does not yet build or judge 1.3.
- res_tvalid keeps +0.237 ns under the 3.65 ns budget in ECO revision 1.2
  (+0.359 ns in 1.1, +0.424 ns in 1.0): traced in `runs/release_1_2.rst`,
  not mended.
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
base-rtl` and its bad patch, the synthesis of `rtl/`, the flow through
placement (`make ci-flow`), the DR5 check and the four-state reset
simulation on that synthesis, the constraint check's bad input (a register
taken off its clock), the floorplan check's bad inputs, the TopMetal2
check's bad input, the scan shift simulation, and `signoff run --early` on
the placed database. It ends with a line `ci: N passed, N failed`; a dry
run of cb4e967 on a clean clone with an empty HOME passed 20 of 20 in about
17 minutes on 4 threads.

`make signoff` builds base revision 1.2 from the committed files (the base
flow on the 1.1 RTL that `make base-rtl` writes), the ECO revision on it
(`make eco`), then runs both sign-off configurations of release 1.2 side by
side and the own checks on both layouts, the fingerprints against
`runs/fingerprints/` among them (`scripts/signoff_all.sh`). It took 41
minutes on the built layouts. `make release` runs the same with `signoff
run --release`, which compares the figures with `runs/signoff.csv` that
`make signoff` writes. Every openroad stage runs through
`flow/fixed_path.sh`, at one fixed path and environment. `make handoff`
writes the hand-off views of both revisions (Overlay engine: integration
notes, section 7). `make picture-final` and `make picture-eco` draw the
layout pictures.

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
