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

![Final layout, cells colored by unit](runs/pictures/final.png)

The picture shows the routed layout of the third pass (layout c, files of
commit 9a0ffbf) with its cells colored by unit: lanes orange, mirror feeder
green, peak fitter blue, combiner magenta, pixel port cyan, bank registers
yellow, register port red and SRAMs grey. Repair and clock buffers and cells
renamed by flat synthesis are grey too.

## Targets and measured results

The targets of the specification against the measured results are listed
below. Each figure names its run (a record in `runs/`) and the commit whose
files built it. The third pass was built from the files of commit 9a0ffbf;
the commits after it change only the own checks' scripts, documents, run
records and `signoff/pending`, none of which a build stage reads.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at 7.30 ns, func, slow / typ / fast | >= 0 ns | +0.096 / +2.215 / +2.693 ns, TNS 0 | third_pass, 9a0ffbf |
| Setup, shift at 40 ns, slow / typ / fast | >= 0 ns | +3.986 / +5.318 / +6.070 ns, TNS 0 | third_pass, 9a0ffbf |
| Hold, both modes, slow / typ / fast | >= 0 ns | +0.203 / +0.122 / +0.025 ns | third_pass, 9a0ffbf |
| Clock insertion delay | <= 2.7 ns | 2.653 ns (slow, own check) | third_pass, 9a0ffbf |
| Clock skew, registers and SRAM clock pins | <= 0.6 ns | 0.554 ns (slow, own check) | third_pass, 9a0ffbf |
| Clock pin slew at typical | <= 150 ps | 58.9 ps | third_pass, 9a0ffbf |
| Static IR drop per rail | <= 3% | 0.108% VDD, 0.107% VSS (1.29 mV) | third_pass, 9a0ffbf |
| Global route overflow, router violations | 0 | 0, 0 | third_pass, 9a0ffbf |
| DRC (kit deck, 862 rules), LVS | clean | 0 markers, LVS pass | third_pass, 9a0ffbf |
| Antenna | clean | 0 nets | third_pass, 9a0ffbf |
| Slew, capacitance, port buffers | within limits | 0 slew pins; 1 capacitance pin at 300.4 fF against 300 fF (open) | third_pass, 9a0ffbf |
| Utilization at 1.4:1 | 52% at RTL freeze | 52.4% (core 2,071.20 x 1,481.76 um) | third_pass, 9a0ffbf |
| Logic cells | about 31,000 (62,000 ceiling) | 34,026 at LANES = 24 | third_pass, 9a0ffbf |
| Power, sustained workload | none | 56.7 mW | third_pass, 9a0ffbf |
| Mean cycles a target, sustained workload | <= 10,500 | 6,453 | third_pass, 9a0ffbf |
| Coverage, lines and branches | >= 90% | 100%, 100% | third_pass, 9a0ffbf |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 100% | third_pass, 9a0ffbf |
| Scan shift through eight chains, final netlist | every bit in place | pass, 6,006 flops | third_pass, 9a0ffbf |
| TopMetal2 | nothing drawn, TM2.bR | 0 shapes | third_pass, 9a0ffbf |

## Status

The design is not signed off. The RTL is frozen at commit 2ba6b42, and the
outline set for 52% from the measured area (specification, section 8). The
third pass, built from the files of commit 9a0ffbf, went through a whole
sign-off run: SIGNOFF FAIL with 28 checks passed and one failed, electrical,
on one pin 0.4 fF over its limit; that run wrote `runs/signoff.csv`. With
that pin in `signoff/pending`, a second whole run on the same layout reads
SIGNOFF OPEN: 29 checks passed (record among them) and electrical open. The
own checks pass on the final layout. The record is `runs/third_pass.rst`.

Closed:

- Specification (`doc/`), reference model and generated cases, full-size RTL
  with LANES = 24 set from the first synthesis, self-checking bench of eleven
  runs, mutants and coverage in CI.
- Constraints for the modes `func` and `shift`, the flow through placement
  with CI checks, scan stitching by location and the scan shift simulation,
  clock tree, routing, repair on the routed wires at the RC corners, antenna
  repair, fill and GDS, and whole sign-off runs.
- Timing in both modes at every corner, DRC, LVS, antenna, routing, IR drop,
  clock tree, utilization.
- The findings of both design reviews (`doc/design_review.rst`).
- RTL freeze and the outline.

Open:

- One capacitance pin: `u_bank4.read_data[22]` drives 300.4 fF against
  300 fF at the slow corner. The flow's strong-driver rounds act only on
  pins that its own read finds over the limit, and that read had this one
  just under it; a margin there is the fix (`runs/third_pass.rst`, section 4).
- The ECO revision has not been started.

Weaknesses known and not fixed:

- Skew (0.554 ns) and insertion delay (2.653 ns) are 46 and 47 ps inside
  their limits at the slow corner.
- A routed database read back from disk can't be routed again (DRT-1010 on
  wires at the SRAM pins), so every repair on the routed wires runs in the
  routing session (`runs/backend_notes.txt`).
- The utilization limit of the own floorplan check has no committed bad
  input; it was seen to fail only on a filled layout (95.9%) before fill
  cells were left out.

The logic count is 34,026 at LANES = 24, the lower end of the accepted range,
and about 10% over the planned 31,000; the count at each lane count is in
`runs/synthesis_lanes.rst`.

## Test command

CI runs `bash .ci/run`, which calls `make ci` (scripts/ci.sh). It runs, in
order: the case generator's check, the model's self-check,
`signoff run signoff/overlay_engine.toml --only lock,design,bench,mutants`,
the four-state reset simulation on the RTL and on its bad input, the DR5
check's bad input, the flow through global placement and scan stitching
(`make ci-flow`, which fails on an unconstrained endpoint, an SDC name that
matches nothing, an illegal macro or an unconnected supply, and holds the
placed database to the floorplan), the DR5 check and the four-state reset
simulation on the synthesized netlist, the scan shift simulation, and
`signoff run --early` on the placed database. It ends with a line
`ci: N passed, N failed`, and takes about 12 minutes on 8 threads.

`make signoff` rebuilds every stage to GDS from the committed files (about
90 minutes on 8 threads, most of it in detailed routing and its repair
rounds), then runs the whole sign-off (about 40 minutes, DRC 35 of them) and
the project's own checks on the final layout (`scripts/signoff_all.sh`).
`make picture-final` draws `runs/pictures/final.png` and copies the
congestion map of the global route.

## Tools

The project needs these tools, as installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: bench, mutants, coverage, timing, layout and decks |
| OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, OpenROAD, OpenSTA | synthesis, floorplan to placement, own checks |
| IHP SG13G2 PDK (`$PDK_ROOT`) | cells, SRAM views and models |
| Verilator, Icarus Verilog | bench, four-state reset and scan shift simulations |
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
| `flow/` | flow settings and stage scripts |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
