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
tightens the pixel and result budgets to 4.75 and 3.65 ns.

| Base revision | ECO revision |
|---|---|
| ![Base layout](runs/pictures/final.png) | ![ECO layout](runs/pictures/final_eco.png) |

The pictures show the routed layouts of release 1.0 with their cells
colored by unit: lanes orange, mirror feeder green, peak fitter blue,
combiner magenta, pixel port cyan, bank registers yellow, register port red
and SRAMs grey. In the ECO revision the result pins sit at the top of the
central gap and its repeaters are black. Repair and clock buffers and cells
renamed by flat synthesis are grey.

## Release 1.0

Release 1.0 is commit RELEASE_COMMIT. RELEASE_STATUS

## Targets and measured results

The targets of the specification against the measured results of both
revisions are listed below. The base figures come from the clean rebuild
(runs/closure.rst), whose layout release 1.0 keeps, and the ECO figures from
the ECO of release 1.0 (runs/eco.rst).

ECO_TABLE

## Status

STATUS_TEXT

## Test command

CI runs `bash .ci/run`, which calls `make ci` (scripts/ci.sh). It runs, in
order: the tools' presence, the case generator's check, the model's
self-check, `signoff run signoff/overlay_engine.toml --only
lock,design,bench,mutants`, the four-state reset simulation on the RTL and
on its two bad inputs, the DR5 check's bad input, the electrical report
reader on its good and bad tables, the flow through global placement and
scan stitching (`make ci-flow`, which fails on an unconstrained endpoint, an
SDC name that matches nothing, an illegal macro or an unconnected supply,
and holds the placed database to the floorplan), the DR5 check and the
four-state reset simulation on the synthesized netlist, the floorplan
check's bad inputs (utilization among them), the TopMetal2 check's bad
input, the scan shift simulation, and `signoff run --early` on the placed
database. It ends with a line `ci: N passed, N failed`, and took about 13
minutes on 8 threads in a dry run on a clean clone with an empty HOME.

`make signoff` rebuilds the base from the committed files (about 75 minutes
on 8 threads from an empty build folder, most of it in detailed routing),
then the ECO on it (about 10 minutes), then runs both sign-off
configurations side by side (about 40 minutes, DRC most of it) and the own
checks on both layouts (`scripts/signoff_all.sh`). `make release` runs the
same with `signoff run --release`, which compares the figures with
`runs/signoff.csv` that `make signoff` writes. `make handoff` writes the
hand-off views of both revisions (doc/integration.rst, section 7).
`make picture-final` and `make picture-eco` draw the layout pictures.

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
| `flow/` | flow settings, stage scripts and hand-off views |
| `eco/` | ECO script, north-edge pin order and the ECO's func SDC |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configurations of both revisions, the ECO budgets and the locked limits |
| `runs/` | run table and records |
