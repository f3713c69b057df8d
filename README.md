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
tightens the pixel and result budgets. Release 2.0 is built from `rtl/` as
a new full-mask layout of both revisions, in the outline, pins and
TopMetal1 straps of release 1.3. Against release 1.3 it changes one thing
that software sees: STATUS.INPUT_EMPTY reads 1 whenever no accepted beat
waits for the writer, also while an ROI is half written, where 1.3 reads 0
until the ROI ends (Overlay engine: ports, registers, results, section 5).
Both layouts carry an antenna diode beside each SRAM input and each gate
that an SRAM output drives, and the ECO's result bus keeps twice the
minimum spacing (Overlay target registration engine, sections 4.4 and 9.2;
`runs/release_2_0.rst`, section 10). Both revisions of 2.0 are signed off
at 137 MHz (SIGNOFF PASS). At 150 MHz, its speed grade, both meet timing,
but signoff's power and IR checks can't take the workload's cfg_clk and
stand as open rows in `signoff/pending` (section Open). Release 1.3 stays
as it was signed off, with the old INPUT_EMPTY. Every release, with its commit, runs, figures and
weaknesses, is listed in `runs/releases.rst`, and release 2.0's work in
`runs/release_2_0.rst`.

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
release 1.3 beside them. The 2.0 figures come from the layouts with the
SRAM guard diodes: the base built at 5dc7db9 (`make route` and `make
final`, NUM_CORES 8) and its ECO revision at 188da3e (`make eco
NUM_CORES=8`), judged at 6b3fd24 by `scripts/signoff_all.sh` (NUM_CORES
8), which ran a whole `signoff run --record` of each of the four
configurations and the own checks on both layouts (`runs/release_2_0.rst`,
section 10). Clean clone b built both layouts byte-equal. The commits after
6b3fd24 change an own check's reading of the ECO bus's rule and documents,
not the layouts. The 1.3 figures come from `make signoff` on clean clone
r13 at b8939be (`runs/release_1_3.rst`).

| Target | Limit | Base 2.0, 150 MHz | ECO 2.0, 150 MHz | Base 2.0, 137 MHz | ECO 2.0, 137 MHz | Base 1.3 | ECO 1.3 |
|---|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN: power and ir only (pending, tool) | OPEN: power and ir only (pending, tool) | PASS | PASS | PASS | PASS |
| Setup, func, slow / typ / fast | >= 0 ns | +0.046 / +1.895 / +2.360 ns | +0.140 / +1.085 / +1.446 ns | +0.679 / +2.211 / +2.676 ns | +0.585 / +1.308 / +1.669 ns | +0.156 / +2.305 / +2.732 ns | +0.153 / +1.274 / +1.654 ns |
| Setup, shift at 40 ns, slow | >= 0 ns | +1.737 ns | +1.919 ns | +2.370 ns | +2.552 ns | +4.060 ns | +4.060 ns |
| Hold, func, slow / typ / fast | >= 0 ns | +0.184 / +0.103 / +0.050 ns | +0.184 / +0.103 / +0.049 ns | +0.184 / +0.103 / +0.050 ns | +0.184 / +0.103 / +0.049 ns | +0.218 / +0.119 / +0.050 ns | +0.219 / +0.119 / +0.050 ns |
| Pixel port, in and out (func, slow, own check under the ECO budgets) | 4.34 ns at 150, 4.75 ns at 137 | +0.420, +1.198 ns | +0.419, +1.198 ns | +0.643, +1.421 ns | +0.642, +1.421 ns | met | +0.580, +1.020 ns |
| Result stream, res_tready and res_tvalid (own check under the ECO budgets) | 3.34 ns at 150, 3.65 ns at 137 | +0.370, +1.811 ns (east pin) | +0.263, +1.073 ns | +0.693, +2.134 ns | +0.586, +1.396 ns | met | +0.335, +0.237 ns |
| Clock insertion delay, skew (own check, slow) | <= 2.7 ns, <= 0.6 ns | 2.614, 0.546 ns | 2.618, 0.546 ns | the same tree | the same tree | 2.586, 0.545 ns | 2.588, 0.543 ns |
| Slew, capacitance, fanout | within limits | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over | 0 pins over |
| Power, static IR drop, worst rail | <= 3% | not computed by signoff (pending); stand-in 62.67 mW, 0.131% | not computed by signoff (pending); stand-in 62.70 mW, 0.131% | 57.23 mW, 0.120% | 57.26 mW, 0.120% | 57.46 mW, 0.162% | 0.162% |
| DRC (kit deck), LVS, antenna (signoff) | clean | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers, pass, pass | 0 markers, pass | 0 markers, pass |
| Antenna ratios on the GDS with the SRAMs' insides, stricter copy of the kit's deck (own check) | no gate over 200; up to 220 stands, listed | the same layout | the same layout | 0 faults; 2 gates (one net) at 200.5 stand | 0 faults; the same 2 gates at 200.5 stand | not measured | not measured |
| Equivalence to the synthesized netlist | proved | pass | pass | pass | pass | pass | pass |
| Equivalence of `rtl/` to the 1.3 RTL with the one INPUT_EMPTY difference (own proof) | proved | proved, ABC dprove, 96 s | the same RTL | the same RTL | the same RTL | - | - |
| Read path, A_DOUT to accumulator (own check) | 5 stages | 5 on the final netlist | 5 | 5 | 5 | not checked | not checked |
| Drop-in: ports, pins, outline, TopMetal1 straps against 1.3 (own check) | equal | equal to base 1.3 | equal to ECO 1.3 | equal | equal | - | - |
| Utilization at 1.4:1 (own check) | 52% planned, <= 60% | 52.8% | not read | 52.8% | not read | 52.6% | 52.7% |
| Die area | <= 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 |
| ECO disturbance (own check on signoff's frozen figures) | <= 4% | - | the same layout | - | 348 (0.64% of 54,243) | - | 214 (0.41%) in 1.2 |
| Mean cycles a target, sustained workload | <= 10,500 | 6,453 | 6,453 | 6,453 | 6,453 | 6,453 | 6,453 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants caught, all and control | >= 85%, >= 70% | 93.3%, 100% | the same | the same | the same | 96.7%, 100% | 96.7%, 100% |
| Scan shift through eight chains, final netlist | every bit in place | pass | pass | pass | pass | pass | pass |
| Layout fingerprint, two clean builds | equal | equal (this checkout and clone b) | equal (this checkout and clone b) | the same layout | the same layout | equal | equal |
| TopMetal2 | nothing drawn | 0 shapes | 0 shapes | 0 shapes | 0 shapes | 0 shapes | 0 shapes |

Figures in bold miss their limit. The 137 MHz and 150 MHz columns of a
revision are one layout, judged by two configurations.

## Open

- **150 MHz power and IR drop (tool):** signoff's power check takes
  cfg_clk at design.json's 14.6 ns, because its clock listing holds
  core_clk alone and not the cfg_clk that `func_150.sdc` generates from it
  (13.334 ns). It then refuses the workload at `+period_ns=6.667` (cfg_clk
  13.336 ns), and its ir check has no power to use. Both stand in
  `signoff/pending` for the two 150 MHz configurations. The stand-in, `make
  check-power-grade`, scales the passed 137 MHz run of the same layout by
  7.30 / 6.667 and holds the drop to 3% (0.131% in both revisions). The
  150 MHz runs in the table (signoff 1.6d, 2026-12-28) read power and ir as
  their only open checks, and the power check refused the workload in the
  same words as before.
- **Antenna readings that stand:** the stricter copy of the kit's antenna
  deck (`make check-antenna-gds`, `-eco`) reads 200.5 on Metal3, over the
  limit of 200, at the D input of u_bank3.memory_data[52] (net24104, whose
  driver and diodes join that gate only above Metal3) in both revisions.
  The check lets a reading up to 220 stand and lists it; the kit's own deck
  reads no item on the base's GDS. The GDS of release 1.3 was not measured.
- **Guard diodes far from their pin:** 64 of the 2,256 diodes at SRAM
  inputs lie in the second or third row, 10 to 14.8 um from their pin, and
  40 of the 512 at the cell inputs that SRAM outputs drive lie 10 to 26.6
  um away, where the rows were full.
- **Release 2.0 is not made:** `make release` was not run, and it would
  fail on the open 150 MHz rows. The layouts of 2.0 are signed off at 137
  MHz.
- **ECO repair rounds:** a repair round that resizes cells after the ECO's
  route stops in its detailed route with DRT-0053 (`runs/release_2_0.rst`,
  sections 9.3 and 10.3): it did so again when it sized the worst fitter
  path of the new base. The ECO sizes the res_tready cone ahead of its
  route and spaces its bus, and needed no round, but a round that resizes
  is still untested past that stop.
- Hold at fast is +0.049 ns in the ECO revision, against +0.050 ns in
  release 1.3.
- The base's worst path at 150 MHz, u_pixel_port.write_select[7], keeps
  +0.046 ns at slow; the ECO sizes it with the other paths within its
  margin, and the ECO revision reads +0.140 ns.
- The clock tree's skew at slow is 0.546 ns against the limit of 0.6 ns
  (0.459 ns in the layouts before the guard diodes).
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
150 MHz power stand-in's bad input, the GDS antenna check's bad input,
the synthesis of `rtl/`, the flow through placement (`make ci-flow`), the
drop-in check of the placed database against the 1.3 fingerprint and its bad input, the DR5
check, the read-path check and its bad input, the four-state reset
simulation on that synthesis, the constraint check's bad input (a register
taken off its clock), the floorplan check's bad inputs, the TopMetal2
check's bad input, the scan shift simulation, and `signoff run --early` on
the placed database at 137 and at 150 MHz. It ends with a line `ci: N passed, N failed`; a dry run of
dee9194 on a clean clone with an empty HOME passed 28 of 28.

`make signoff` builds both layouts of release 2.0 from the committed files
(the base flow on `rtl/`, and the ECO revision on it with `make eco`) and
runs the four sign-off configurations side by side (`overlay_engine` and
`overlay_engine_eco` at 137 MHz, `overlay_engine_150` and
`overlay_engine_150_eco` at 150 MHz) and the own checks on both layouts
(`scripts/signoff_all.sh`), `make check-power-grade` among them for the
power and IR drop at 150 MHz that signoff can't compute (section Open).
`make release` runs the same four with `signoff run --release`, which compares the figures with `runs/signoff.csv` that
`make signoff` writes, and the own checks again. Every openroad stage runs
through `flow/fixed_path.sh`, at one fixed path and environment, and at
`FLOW_THREADS` (8), so `NUM_CORES` sets only how many jobs run side by
side. `make handoff` writes the hand-off views of both revisions for the
150 MHz grade (`HANDOFF_GRADE=137` for 137 MHz; Overlay engine:
integration notes, sections 7 and 10). `make report-modes
REPORT_STAGE=4_cts` reads the tree in both grades' signed-off modes. Release
1.3 is built from its own commit (`runs/releases.rst`), and so is its
metal-only stage (`metal_eco/`, at b8939be), which the build and CI no
longer include.

## Tools

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off tool: bench, mutants, coverage, timing, layout and decks |
| OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, OpenSTA | synthesis, floorplan to placement, own checks |
| Yosys and yosys-abc (`dprove`, `pdr`, `bmc3`) | equivalence of `rtl/` to release 1.3 |
| IHP SG13G2 PDK (`$PDK_ROOT`) | cells, SRAM views and models |
| Verilator, Icarus Verilog | bench, four-state reset and scan shift simulations |
| KLayout and its Python module (`$PYTHON_EXE`) | GDS from the final DEF, TopMetal2 check, antenna ratios on the GDS with a stricter run-time copy of the kit's antenna deck, layout pictures |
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
