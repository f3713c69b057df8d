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
release, 1.1 (commit 4078fbd), adds STATUS bit 3, BACKPRESSURE, and 34
clusters of spare cells to both by a functional ECO on the routed base of
release 1.0 (`functional_eco/functional_eco.tcl`), and its ECO revision is
the result-stream ECO run again on that. Every release, with its commit,
runs, figures and weaknesses, is listed in `runs/releases.rst`.

| Base revision 1.1 | ECO revision 1.1 |
|---|---|
| ![Base layout](runs/pictures/final.png) | ![ECO layout](runs/pictures/final_eco.png) |

The pictures show the routed layouts of release 1.1 with their cells
colored by unit: lanes orange, mirror feeder green, peak fitter blue,
combiner magenta, pixel port cyan, bank registers yellow, register port red
and SRAMs grey. The cells of the functional change are black and the spare
cells bright red, both drawn larger than they are; the register of the
change sits at the east pins beside the result slice, and its repeaters run
along the south of the strip and down to the register port. In the ECO
revision the result pins sit at the top of the central gap and the ECO's
repeaters are black too. Repair and clock buffers and cells renamed by flat
synthesis are grey.

## Targets and measured results

The targets of the specification against the measured results of both
revisions of release 1.1 are listed below, with release 1.0 beside them.
The 1.1 figures come from `make signoff` on a clean clone, started at
5bc1bb3 and run again at 4078fbd (`runs/functional_eco.rst`). The 1.0
figures come from `make release` on bf3afdc, which kept the base stages of
the clean rebuild of 3c254b9 (`runs/closure.rst`, `runs/eco.rst`).

| Target | Limit | Base 1.1 | ECO 1.1 | Base 1.0 | ECO 1.0 |
|---|---|---|---|---|---|
| Setup at 7.30 ns, func, slow / typ / fast | >= 0 ns | +0.079 / +2.224 / +2.699 ns | +0.178 / +1.334 / +1.697 ns | +0.100 / +2.231 / +2.703 ns | +0.075 / +1.330 / +1.695 ns |
| Setup, shift at 40 ns, slow / typ / fast | >= 0 ns | +4.003 / +5.326 / +6.073 ns | +4.003 / +5.326 / +6.073 ns | +3.990 / +5.320 / +6.074 ns | +3.990 / +5.320 / +6.074 ns |
| TNS, every mode and corner | 0 | 0 | 0 | 0 | 0 |
| Hold, both modes, slow / typ / fast | >= 0 ns | +0.193 / +0.116 / +0.038 ns | +0.171 / +0.103 / +0.031 ns | +0.206 / +0.125 / +0.041 ns | +0.187 / +0.113 / +0.035 ns |
| Pixel port budget, in and out (func) | 3.65 ns base, 4.75 ns ECO | met (sign-off); under 4.75 ns: in +0.686, out +1.390 ns | in +0.688, out +1.387 ns | met; under 4.75 ns: +0.682, +1.394 ns | +0.679, +1.397 ns |
| Result stream budget, in and out (func) | 2.92 ns base, 3.65 ns ECO | met (sign-off); under 3.65 ns: in +0.962, out +2.095 ns | in +0.358, out +0.359 ns | met; under 3.65 ns: +1.019, +2.184 ns | +0.407, +0.424 ns |
| Clock insertion delay (own check, slow) | <= 2.7 ns | 2.654 ns (start 2.653) | 2.675 ns | 2.654 ns | 2.674 ns |
| Clock skew, registers and SRAM clock pins (own check, slow) | <= 0.6 ns | 0.555 ns | 0.555 ns | 0.555 ns | 0.555 ns |
| Clock nets' wires against the layout the ECO started from (own check) | unchanged, one leaf may grow | 1,944 nets, 1 leaf grown by its branch | 1,944 unchanged | none | 9 nets moved |
| Static IR drop, worst rail | <= 3% | 0.108% | 0.108% | 0.108% | 0.108% |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| DRC (kit deck), LVS | clean | 0 markers, pass | 0 markers, pass | 0 markers, pass | 0 markers, pass |
| Antenna | clean | 0 nets | 0 nets | 0 nets | 0 nets |
| Slew, capacitance, fanout | within limits | 0 pins over | 0 pins over | 0 pins over | 0 pins over |
| Utilization at 1.4:1 (own check, no fill, spares counted) | 52% planned, <= 60% | 52.6% | 52.7% | 52.4% | 52.5% |
| Die area | <= 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 |
| Instances touched (own check, without fill) | <= 1% of the start (1.1 base), <= 4% (ECO) | 26 (0.05% of 51,343); 408 spares apart | 226 (0.44% of 51,781) | none | 214 (0.42% of 51,319) |
| Frozen table | unchanged | ports, clock tree, outline, pins, placement; 0 moved or removed | logic, clock tree, outline, pins; res_* excepted | none | logic, clock tree, outline, pins |
| Equivalence to the synthesized netlist | proved | 76 outputs, 6,007 registers (1.1 RTL) | 76 outputs, 6,007 registers (1.1 RTL) | 76 outputs, 6,006 registers | 76 outputs, 6,006 registers |
| Logic cells (signoff's size) | about 31,000 (62,000 ceiling) | 34,002 at LANES = 24 | the same netlist | 34,026 | the same netlist |
| Power, sustained workload | none | 56.75 mW | 56.81 mW | 56.7 mW | 56.8 mW |
| Mean cycles a target, sustained workload | <= 10,500 | 6,453 | 6,453 | 6,453 | 6,453 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 100% | 96.7%, 100% | 96.7%, 100% | 96.7%, 100% |
| Scan shift through eight chains, final netlist | every bit in place | pass, 6,007 flops | pass, 6,007 flops | pass, 6,006 flops | pass, 6,006 flops |
| TopMetal2 | nothing drawn | 0 shapes | 0 shapes | 0 shapes | 0 shapes |

Release 1.1 is signed off on both revisions, SIGNOFF PASS for
`overlay_engine` and `overlay_engine_eco`. Every own check of both layouts
passed but `make check-start` (below).

## Open

- `make check-start` fails. The detailed route of the start differs from
  build to build at 8 threads, so the start holds 51,343 instances without
  fill against release 1.0's 51,319 (`runs/repeatability.rst`). The cause
  inside the router was not found.
- The north-edge pin order rests on an assumed host-interface order, which
  must be checked once that block's order is issued (`eco/north_pins.txt`).
  It is not part of the sign-off.
- Releases 1.2 and 1.3 are planned and not built (Overlay target
  registration engine, section 11). Release 1.2 implements the 1.1 design
  afresh by a flow that repeats, with spare cells placed by the flow.
  Release 1.3 makes DROPS hold at 65535 instead of wrapping, by a
  metal-only ECO on the layouts of release 1.2.
- The known weaknesses of release 1.1 are listed in `runs/releases.rst`,
  section 5.

## Test command

CI runs `bash .ci/run`, which calls `make ci` (scripts/ci.sh). It runs, in
order: the tools' presence, the case generator's check, the model's
self-check, `signoff run signoff/overlay_engine.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation on the
RTL and on its two bad inputs, the BACKPRESSURE bench bad input, the DR5
check's bad input, the electrical report reader on its good and bad
tables, `make start-rtl` and its bad patch, the synthesis of the 1.1 RTL,
the flow of the start through global placement and scan stitching (`make
ci-flow`, which fails on an unconstrained endpoint, an SDC name that
matches nothing, an illegal macro or an unconnected supply, and holds the
placed database to the floorplan), the DR5 check and the four-state reset
simulation on the 1.1 netlist, the floorplan check's bad inputs
(utilization among them), the TopMetal2 check's bad input, the scan shift
simulation, and `signoff run --early` on the placed database. It ends with
a line `ci: N passed, N failed`; a dry run of commit b8c1fe5 on a clean
clone with an empty HOME passed 19 of 19 in about 12 minutes on 8 threads.

`make signoff` builds the start from the committed files, base revision
1.1 on it (`make functional-eco`), the ECO revision on that (`make eco`),
then runs both sign-off configurations side by side and the own checks on
both layouts and the start (`scripts/signoff_all.sh`). Its stage times are
given in `runs/releases.rst`, section 3.1. `make release` runs the same
with `signoff run --release`, which compares the figures with
`runs/signoff.csv` that `make signoff` writes. `make handoff` writes the
hand-off views of both revisions (Overlay engine: integration notes,
section 7). `make picture-final` and `make picture-eco` draw the layout
pictures.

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
| `functional_eco/` | functional ECO of release 1.1, the start's RTL patch, hashes and fingerprint |
| `eco/` | result-stream ECO script, shared ECO procedures, clock-wire hold, north-edge pin order and the ECO's func SDC |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configurations of both revisions, the ECO budgets and the locked limits |
| `runs/` | run table, run records and the releases by commit |
