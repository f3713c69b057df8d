# Overlay target registration engine

`overlay_engine` measures overlay and tool-induced shift of one overlay
metrology target. It takes the four regions of interest of a target in two
orientations on a 64-bit AXI4-Stream pixel port, finds each region's center
of symmetry by mirror correlation over 24 lanes, fits the peak to 1/256
pixel, and returns overlay and TIS per axis as five 32-bit words on an
AXI4-Stream result port. Registers sit on an AXI4-Lite port on a divided
clock. It is one flat block in IHP SG13G2 with eight
RM_IHPSG13_1P_256x64_c2_bm_bist SRAMs, built by OpenROAD-flow-scripts
through synthesis and by the project's own Tcl stages after it.

It is delivered in two revisions. The base revision has the result stream
on the east edge. The ECO revision (`eco/eco.tcl`, run on the routed base
database) moves the result stream to the west half of the north edge and
tightens the pixel and result budgets. The current release, 1.3, runs at
137 MHz and is signed off (`runs/releases.rst`). Release 2.0, the 150 MHz
speed grade of register-map revision 1.3, is built from `rtl/` as a new
full-mask layout of both revisions, in the outline, pins and TopMetal1
straps of release 1.3, and is judged at 137 and at 150 MHz. It is not
signed off yet: the base revision fails signoff's electrical check on one
pin at both grades (section Open). Every release, with its commit, runs,
figures and weaknesses, is listed in `runs/releases.rst`, and release 2.0's
work in `runs/release_2_0.rst`.

| Base revision 2.0 | ECO revision 2.0 |
|---|---|
| ![Base layout 2.0](runs/pictures/final_2_0.png) | ![ECO layout 2.0](runs/pictures/final_eco_2_0.png) |

The pictures show the routed layouts of release 2.0 with their cells
colored by unit: lanes orange, mirror feeder green, peak fitter blue,
combiner magenta, pixel port cyan, bank registers yellow, register port red
and SRAMs grey. The spare clusters placed by the flow are bright red and
drawn larger than they are. In the ECO revision the result pins sit at the
top of the central gap and the ECO's repeaters are small black squares.
Repair and clock buffers and cells renamed by flat synthesis are grey. The
layouts of release 1.3 are in `runs/pictures/final_1_3.png` and
`final_eco_1_3.png`.

## Targets and measured results

The targets of the specification and of the 150 MHz grade against the
measured results of both revisions of release 2.0 are listed below, with
release 1.3 beside them. The 2.0 figures come from clean clone a at
0cfe933 (`make signoff NUM_CORES=8`, with clone b built alike at NUM_CORES
12), given with its run in `runs/release_2_0.rst`, sections 6 and 7. The 1.3
figures come from `make signoff` on clean clone r13 at b8939be
(`runs/release_1_3.rst`). Where a 2.0 figure comes from the flow's or the
ECO's own read and not from signoff, the row says so.

| Target | Limit | Base 2.0, 150 MHz | ECO 2.0, 150 MHz | Base 2.0, 137 MHz | ECO 2.0, 137 MHz | Base 1.3 | ECO 1.3 |
|---|---|---|---|---|---|---|---|
| Setup, func, slow / typ / fast | >= 0 ns | +0.103 / +1.947 / +2.406 ns | +0.150 / +1.094 / +1.457 ns | +0.736 / +2.308 / +2.723 ns | +0.592 / +1.317 / +1.680 ns | +0.156 / +2.305 / +2.732 ns | +0.153 / +1.274 / +1.654 ns |
| Setup, shift at 40 ns, slow | >= 0 ns | +2.112 ns (reset bound 6.667 ns) | +2.093 ns | +2.745 ns (reset bound 7.30 ns) | +2.726 ns | +4.060 ns | +4.060 ns |
| Hold, both modes, slow / typ / fast | >= 0 ns | +0.207 / +0.142 / +0.055 ns | +0.213 / +0.144 / +0.057 ns | the same as at 150 MHz | the same as at 150 MHz | +0.218 / +0.119 / +0.050 ns | +0.219 / +0.119 / +0.050 ns |
| Pixel port, in and out (func, slow, own check) | 3.34 / 4.34 ns at 150, 3.65 / 4.75 ns at 137 | met (sign-off) | +0.442, +1.103 ns | met (sign-off) | +0.665, +1.326 ns | met | +0.580, +1.020 ns |
| Result stream, res_tready and res_tvalid (own check) | 2.67 / 3.34 ns at 150, 2.92 / 3.65 ns at 137 | met (sign-off) | +0.269, +0.784 ns | met (sign-off) | +0.592, +1.107 ns | met | +0.335, +0.237 ns |
| Clock insertion delay, skew (own check, slow) | <= 2.7 ns, <= 0.6 ns | 2.568, 0.450 ns | 2.570, 0.447 ns | the same tree | the same tree | 2.586, 0.545 ns | 2.588, 0.543 ns |
| Slew, capacitance, fanout | within limits | **1 pin over**: u_bank5.read_data[49] 316 fF (300) | 0 pins over | **1 pin over** (the same) | 0 pins over | 0 pins over | 0 pins over |
| Static IR drop, worst rail | <= 3% | power check failed (workload period), not read | not read | 0.09% | 0.09% | 0.162% | 0.162% |
| LVS, antenna | clean | pass, 0 nets | pass, 0 nets | pass, 0 nets | pass, 0 nets | pass, 0 nets | pass, 0 nets |
| DRC (kit deck) | clean | not finished in clone a when this was written | not finished | not finished | not finished | 0 markers | 0 markers |
| Equivalence to the synthesized netlist | proved | pass | pass | pass | pass | pass | pass |
| Equivalence of `rtl/` to the 1.3 RTL (own proof) | proved | proved, ABC dprove, 73 s | the same RTL | the same RTL | the same RTL | none | none |
| Read path, A_DOUT to accumulator (own check) | 5 stages | 5 on the final netlist | 5 | 5 | 5 | not checked | not checked |
| Drop-in: ports, pins, outline, TopMetal1 straps against 1.3 (own check) | equal | equal to base 1.3 | equal to ECO 1.3 | equal | equal | - | - |
| Utilization at 1.4:1 (own check) | 52% planned, <= 60% | 52.3% | not read | 52.3% | not read | 52.6% | 52.7% |
| Die area | <= 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 |
| ECO disturbance | <= 4% | - | 307 (0.60% of 51,506) | - | the same layout | - | 214 (0.41%) in 1.2 |
| Mean cycles a target, sustained workload | <= 10,500 | 6,453 | 6,453 | 6,453 | 6,453 | 6,453 | 6,453 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 93.3% (28 of 30), 100% | the same | the same | the same | 96.7%, 100% | 96.7%, 100% |
| Scan shift through eight chains, final netlist | every bit in place | pass | pass | pass | pass | pass | pass |
| Layout fingerprint, two clean builds | equal | equal (NUM_CORES 8 and 12) | equal | the same layout | the same layout | equal | equal |
| TopMetal2 | nothing drawn | 0 shapes | 0 shapes | 0 shapes | 0 shapes | 0 shapes | 0 shapes |

Figures in bold miss their limit. The 137 MHz and 150 MHz columns of a
revision are one layout, judged by two configurations.

## Open

- **Base revision 2.0, electrical:** u_bank5.read_data[49] drives 316 fF
  against its 300 fF limit at slow, at both grades, so `overlay_engine` and
  `overlay_engine_150` fail signoff's electrical check. Stage 5_2 gives a
  strong driver only to nets within 5% of a limit and in two passes, and
  the antenna diodes of the second pass pushed this read capture net over
  (`runs/release_2_0.rst`, section 7). The fix is a wider margin for the
  first strong pass or a last scripted ECO step on the routed base, and a
  new pair of clean builds.
- **Power and IR drop at 150 MHz:** clone a's 150 MHz runs took the
  workload at the bench's 7.30 ns and signoff failed them. The two 150 MHz
  configurations now pass `test=workload +period_ns=6.667`, which has not
  been run yet.
- **DRC of release 2.0:** the kit's deck had not finished in clone a's
  sign-off when this README was written, so its verdict is not known.
- The copy-alignment family keeps +0.103 ns at 150 MHz at sign-off, no
  better than with one offset register (design review, T1).
- **Release 2.0 is not made:** `make release` has not run, and the
  fingerprints committed for 2.0 are those of 0cfe933, whose base fails as
  above.
- The own port slack checks failed in clone a's run on a fault of
  `scripts/port_slack.tcl`, since fixed; the fixed script passed on clone
  a's layouts at both grades.
- The survivor of the mutant draw (bit 1 of the last row slice's offset
  stuck at 1) has no test of the project's own; the bench is locked.
- No signed-off mode times scan_en to the scan enable and clock gate test
  pins; only the flow does (design review, T6).
- The north-edge pin order rests on an assumed host-interface order, which
  must be checked once that block's order is issued (`eco/north_pins.txt`).
- The known weaknesses of every release are listed in `runs/releases.rst`.

## Test command

CI runs `bash .ci/run`, which calls `make ci` (scripts/ci.sh). It runs, in
order: the tools' presence (a mount namespace among them), the case
generator's check, the model's self-check, `signoff run
signoff/overlay_engine.toml --only lock,design,bench,mutants,coverage` on
the RTL in `rtl/`, the proof of `rtl/` against the release 1.3 RTL (`make
prove-rtl`) and its two bad inputs (an inverted result bit, and the
INPUT_EMPTY line of 1.3), the four-state reset simulation on the RTL
and on its two bad inputs, the bench's bad inputs (BACKPRESSURE and a DROPS
that wraps), the DR5 check's bad input, the electrical report reader, the
synthesis of
`rtl/`, the flow through placement (`make ci-flow`), the drop-in check of
the placed database against the 1.3 fingerprint and its bad input, the DR5
check, the read-path check and its bad input, the four-state reset
simulation on that synthesis, the constraint check's bad input (a register
taken off its clock), the floorplan check's bad inputs, the TopMetal2
check's bad input, the scan shift simulation, and `signoff run --early` on
the placed database at 137 and at 150 MHz. It ends with a line `ci: N
passed, N failed`; a dry run of 7bb4f56 on a clean clone with an empty HOME
passed 26 of 26.

`make signoff` builds both layouts of release 2.0 from the committed files
(the base flow on `rtl/`, and the ECO revision on it with `make eco`) and
runs the four sign-off configurations side by side (`overlay_engine` and
`overlay_engine_eco` at 137 MHz, `overlay_engine_150` and
`overlay_engine_150_eco` at 150 MHz) and the own checks on both layouts
(`scripts/signoff_all.sh`). `make release` runs the same four with `signoff
run --release`, which compares the figures with `runs/signoff.csv` that
`make signoff` writes, and the own checks again. Every openroad stage runs
through `flow/fixed_path.sh`, at one fixed path and environment, and at
`FLOW_THREADS` (8), so `NUM_CORES` sets only how many jobs run side by
side. `make handoff` writes the hand-off views of both revisions for the
150 MHz grade (`HANDOFF_GRADE=137` for 137 MHz; Overlay engine:
integration notes, sections 7 and 10). `make report-modes
REPORT_STAGE=4_cts` reads the tree in both grades' signed-off modes. Release
1.3 is built from its own commit (`runs/releases.rst`).

## Tools

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off tool: bench, mutants, coverage, timing, layout and decks |
| OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, OpenSTA | synthesis, floorplan to placement, own checks |
| Yosys and yosys-abc (`dprove`, `pdr`, `bmc3`) | equivalence of `rtl/` to release 1.3 |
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
| `formal/` | proof of `rtl/` against the release 1.3 RTL and its one allowed difference |
| `tests/cases/` | generated bench cases and bad inputs of the own checks |
| `constraints/` | SDC of the modes `func` and `shift` at 137 and 150 MHz and of the flow |
| `flow/` | flow settings, stage scripts and hand-off views |
| `eco/` | result-stream ECO script, shared ECO procedures, clock-wire hold, north-edge pin order and the ECO's SDC at both grades |
| `metal_eco/` | metal-only ECO stage of release 1.3 (DROPS saturation on the 1.2 layouts), outside the build and CI; it runs at b8939be |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configurations of both revisions at both grades, the ECO budgets and the locked limits |
| `runs/` | run table, run records, the releases by commit and the layout fingerprints |
