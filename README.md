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

Release 1.0 is commit bf3afdc (tag release-1.0). One `make release
NUM_CORES=8` on that commit gave SIGNOFF PASS for both configurations,
`overlay_engine` and `overlay_engine_eco`, with `signoff run --release`
(30 and 31 checks passed), and every own check
passed on both layouts (runs/eco.rst, section 3). signoff/pending is empty.
The run kept the base stages of the clean rebuild of commit 3c254b9, which
had started from an empty build folder (runs/closure.rst), because make
found their inputs unchanged by content. The ECO, both sign-off runs and
the own checks ran on bf3afdc. The commits after it change only documents
and run records.

## Targets and measured results

The targets of the specification against the measured results of both
revisions are listed below. The base figures come from the clean rebuild
(runs/closure.rst), whose layout release 1.0 keeps, and the ECO figures from
the ECO of release 1.0 (runs/eco.rst).

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Setup at 7.30 ns, func, slow / typ / fast | >= 0 ns | +0.100 / +2.231 / +2.703 ns, TNS 0 | +0.075 / +1.330 / +1.695 ns, TNS 0 |
| Setup, shift at 40 ns, slow / typ / fast | >= 0 ns | +3.990 / +5.320 / +6.074 ns, TNS 0 | +3.990 / +5.320 / +6.074 ns, TNS 0 |
| Hold, both modes, slow / typ / fast | >= 0 ns | +0.206 / +0.125 / +0.041 ns | +0.187 / +0.113 / +0.035 ns |
| Pixel port budget, in and out (func) | 3.65 ns base, 4.75 ns ECO | met (sign-off); under 4.75 ns: in +0.682, out +1.394 ns at slow | in +0.679, out +1.397 ns at slow |
| Result stream budget, in and out (func) | 2.92 ns base, 3.65 ns ECO | met (sign-off); under 3.65 ns: in +1.019, out +2.184 ns at slow | in +0.407, out +0.424 ns at slow |
| Clock insertion delay (own check, slow) | <= 2.7 ns | 2.654 ns | 2.674 ns |
| Clock skew, registers and SRAM clock pins (own check, slow) | <= 0.6 ns | 0.555 ns | 0.555 ns |
| Clock pin slew at typical | <= 150 ps | 59.4 ps | 59.4 ps |
| Static IR drop per rail | <= 3% | 0.108% VDD, 0.107% VSS | 0.108% VDD, 0.108% VSS |
| Global route overflow, router violations | 0 | 0, 0 | not reported by the incremental global route, 0 |
| DRC (kit deck, 862 rules), LVS | clean | 0 markers, pass | 0 markers, pass |
| Antenna | clean | 0 nets | 0 nets |
| Slew, capacitance, fanout | within limits | 0 pins over (worst capacitance 284.7 fF of 300) | 0 pins over (worst 285 fF of 300) |
| Utilization at 1.4:1 (own check, no fill) | 52% planned, <= 60% | 52.4% | 52.5% |
| Die area | <= 3,163,657 um2 | 3,163,657 um2 | 3,163,657 um2 |
| Instances touched by the ECO | <= 4% | none | 214 added (0.42% of 51,319 without fill, 0.12% of 176,863 with it) |
| Frozen logic, clock tree, pins, outline | unchanged | none | 0 changes (res_* pins excepted) |
| Equivalence to the synthesized netlist | proved | 76 outputs, 6,006 registers | 76 outputs, 6,006 registers |
| Logic cells | about 31,000 (62,000 ceiling) | 34,026 at LANES = 24 | the same netlist |
| Power, sustained workload | none | 56.7 mW | 56.8 mW |
| Mean cycles a target, sustained workload | <= 10,500 | 6,453 | 6,453 |
| Coverage, lines and branches | >= 90% | 100%, 100% | 100%, 100% (the same RTL and bench) |
| Mutants caught, all and control | >= 85%, >= 70% | 96.7% (29 of 30), 100% | 96.7% (29 of 30), 100% |
| Scan shift through eight chains, final netlist | every bit in place | pass, 6,006 flops | pass, 6,006 flops |
| TopMetal2 | nothing drawn | 0 shapes | 0 shapes |

## Status

Both revisions are signed off. Closed:

- Specification (`doc/`), reference model and generated cases, full-size RTL
  with LANES = 24, self-checking bench, mutants and coverage in CI.
- Constraints for the modes `func` and `shift`, the flow from synthesis to
  GDS with repair on the routed wires at the RC corners, the clock tree,
  antenna repair and fill.
- The base revision on a clean rebuild: SIGNOFF PASS and every own check
  (runs/closure.rst).
- The ECO revision: result stream on the north edge, ECO budgets met,
  214 instances added, SIGNOFF PASS with its [frozen] table and every own
  check (runs/eco.rst). Routing a database read back from disk is settled
  (runs/eco_router.rst).
- Hand-off views of both revisions (`make handoff`), and the integration
  notes for both (doc/integration.rst).
- The findings of the three design reviews, the last on the ECO plan
  (doc/design_review.rst).

Open, and not part of the sign-off:

- The north-edge pin order rests on an assumed host interface order, which
  must be checked once that block's order is issued (`eco/north_pins.txt`).

Weaknesses known and not fixed:

- The ECO's router rerouted wires of clock nets beside the changed nets (9
  clock nets on the third pass's trial), and insertion delay rose from
  2.654 to 2.674 ns, 26 ps inside the limit. signoff's frozen clock tree
  check compares cells, places and sinks, not wires; the own clock tree
  check sees it.
- Skew is 0.555 ns against 0.6 ns in both revisions, and hold at the fast
  corner is +0.041 ns (base) and +0.035 ns (ECO).
- The resizer can't repair a database read back from disk (RSZ-0074 on a
  net that the ECO never touched), so the ECO sizes and buffers by hand.
- The log of one ECO trial (on the clean rebuild's base, 4 threads) held
  one line `[ERROR STA-0341] incomplete command at end of file.` after its
  first detailed route, which stopped nothing. The release run's log has
  none, and the source was not traced.
- The comments in `flow/detail_route.tcl` and `flow/repair_route.tcl` still
  give a database read back from disk as the reason why repair runs in the
  routing session; the cause is extraction in the routing session
  (runs/eco_router.rst). They were left, since editing them would rebuild
  the base from its detailed route.
- The hand-off SDC names internal clock pins with `-reference_pin`, so it is
  read with the netlist, and the Liberty views are written for the func mode
  only.
- One mutant (a stray target_close on a slot already closed or free)
  changes no output and survives; DRC density was not checked.
- The scaling of the extraction to the RC corners is written out in four
  scripts (`flow/detail_route.tcl`, `flow/repair_route.tcl`, `eco/eco.tcl`,
  `scripts/port_slack.tcl`), and the ECO repeats the extraction session and
  the GDS step of the base flow. Sharing one copy would change the base
  flow's files and rebuild the base, so it waits for the next revision.

The logic count is 34,026 at LANES = 24, the lower end of the accepted range,
and about 10% over the planned 31,000; the count at each lane count is in
`runs/synthesis_lanes.rst`.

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
database. It ends with a line `ci: N passed, N failed`, and took about 9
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
