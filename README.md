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
tightens the pixel and result budgets to 4.75 and 3.65 ns. Release 1.1 adds
STATUS bit 3, BACKPRESSURE, and 34 clusters of spare cells to both by a
functional ECO on the routed base of release 1.0
(`functional_eco/functional_eco.tcl`), and the ECO revision is the
result-stream ECO run again on that.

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

## Releases

Each release is named by the commit that its sign-off run built.

| Release | Commit | Content | Run of its figures |
|---|---|---|---|
| 1.0 | bf3afdc | base and ECO revisions | `make release` on bf3afdc, base stages of the clean rebuild of 3c254b9 (runs/closure.rst, runs/eco.rst) |
| 1.1 | 4078fbd | STATUS.BACKPRESSURE and spare cells by functional ECO on the 1.0 base; the ECO revision on it | `make signoff` on a clean clone, started at 5bc1bb3 and run again at 4078fbd (runs/functional_eco.rst) |

The release 1.1 run started from an empty build folder at commit 5bc1bb3
and rebuilt the start (the base of release 1.0) from the committed files.
Four commits that changed only the functional ECO and the ECO followed
(22ed43a, 7da0bcf, e99a26e, 4078fbd), and `make signoff` in the same clone at
4078fbd kept the start's stages, whose inputs were unchanged by content, and
redid the functional ECO, the ECO and the whole sign-off. The commits after
4078fbd change only documents and run records.

## Targets and measured results

The targets of the specification against the measured results of both
revisions of release 1.1 are listed below, with release 1.0 beside them.
The 1.1 figures come from the run named above, the 1.0 figures from
runs/closure.rst and runs/eco.rst.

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

## Status

Release 1.1 is signed off on both revisions, SIGNOFF PASS for
`overlay_engine` and `overlay_engine_eco`. Every own check of both
layouts passed but one: `make check-start`, which shows that the start is
not the released base bit for bit (below). Closed in release 1.1:

- STATUS bit 3, BACKPRESSURE, in the RTL, the interface datasheet, the
  reference model, the integration notes and the bench (a twelfth run,
  `test=backpressure`), with a bad RTL copy that the bench fails
  (`make check-bench-bad`).
- The start rebuilt from the committed files: `make start-rtl` takes the RTL
  change back out and checks the 1.0 hashes, and the base flow builds it.
- The functional ECO on the routed start (`make functional-eco`): one
  register and ten gates, 14 buffers and 5 antenna diodes (31 instances,
  0.06% of the start), the register on scan chain 4, its clock pin on one
  leaf, and 34 spare clusters (408 cells), with no start cell moved
  (runs/functional_eco.rst).
- Every ECO route holds the clock nets' wires (`eco/clock_wires.tcl`), and
  `make check-clock-wires` shows 1,944 clock nets unchanged, one leaf
  grown by its branch alone, in the functional ECO, and all 1,944
  unchanged in the result-stream ECO.
- The result-stream ECO on base 1.1. Its frozen table is unchanged, but
  its method gained one step, which the release 1.1 change did not ask
  for: before its route it sizes the weak cells of every base path within
  0.15 ns of its setup limit (9 cells of one path), because its new wires
  took 45 to 47 ps from that path in trials.
- The review of release 1.0: STA-0341 traced (runs/eco_notes.txt), the
  DRT-1010 comments corrected, the RC-corner scaling in one place
  (`flow/electrical.tcl`), shift-mode hand-off Liberty per corner, the
  repeatability of the flow measured (runs/repeatability.rst), the clock
  nets that the 1.0 ECO moved located (runs/eco_clock_wires.rst).
- The plan of release 1.1 (specification, section 10) and its review
  (design_review, section 4, F1 to F11).

Not met:

- The start is not the released base of release 1.0 bit for bit.
  `make check-start` finds the synthesized netlist, rows, pins and power
  grid equal, but the clean clone's start holds 51,343 instances without
  fill against 51,319, and other wires. Two clean builds agree exactly
  through global routing; the detailed route that follows the first
  strong-driver repair in stage 5_2 differs from build to build at 8
  threads, and the repair rounds after it then differ too
  (runs/repeatability.rst). Its cause inside the router was not found, so
  the flow does not repeat release 1.0's layout. The start of this run had
  setup +0.090 ns (func, slow) against +0.100 ns, and its own
  clock tree check gave 2.653 ns and 0.555 ns against 2.654 and 0.555 ns.

Open, and not part of the sign-off:

- The north-edge pin order rests on an assumed host interface order, which
  must be checked once that block's order is issued (`eco/north_pins.txt`).

Weaknesses known and not fixed:

- Detailed routing does not repeat bit for bit (above). Measured spread:
  7 of 51,368 nets and 1.5 ps of hold between two builds with the same
  repair decisions, 24 instances and 10 ps of setup when the repair
  decisions differ (this release's start), and 36 ps of setup in the ECO revision on another
  machine. The ECO revision of release 1.1 keeps +0.178 ns of setup.
- The clock nets keep their wires in both ECOs, but new signal wires beside
  them add coupling capacitance, so insertion delay can still move: base
  1.1 2.654 ns and ECO 1.1 2.675 ns against the start's 2.653 ns
  (runs/eco_clock_wires.rst found coupling, not moved wires, behind most of
  release 1.0's rise). Skew is 0.555 ns against 0.6 ns in every layout.
- Hold at the fast corner is +0.038 ns (base 1.1) and +0.031 ns
  (ECO 1.1).
- The clock-wire hold was run for one route a session: a second
  repair_antennas after a held route stopped with SIGSEGV, so the functional
  ECO runs its antenna rounds in a second session, and the result-stream
  ECO's repair rounds after its route, which this release did not need, are
  untested with the hold.
- The resizer can't repair a database read back from disk (RSZ-0074), so
  both ECOs size and buffer by hand.
- The own scan shift, floorplan and clock tree checks leave `spare_*`
  registers with tied clock and scan enable out by name; no bad input shows
  a wrongly wired spare register being caught.
- The core reset of the new register comes from a reset net 564 um away,
  the nearest with room for one more load.
- The hand-off SDC names internal clock pins with `-reference_pin`, so it
  is read with the netlist.
- One mutant (a stray target_close on a slot already closed or free)
  changes no output and survives; DRC density was not checked.

The logic count is 34,026 at LANES = 24, the lower end of the accepted range,
and about 10% over the planned 31,000; the count at each lane count is in
`runs/synthesis_lanes.rst`.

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

`make signoff` builds the start from the committed files (about 80 minutes
on 8 threads from an empty build folder, most of it in detailed routing),
base revision 1.1 on it (`make functional-eco`, about 15 minutes), the ECO
revision on that (`make eco`, about 10 minutes), then runs both sign-off
configurations side by side (about 45 minutes) and the own checks on both
layouts and the start (`scripts/signoff_all.sh`). `make release` runs the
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
| `functional_eco/` | functional ECO of release 1.1, the start's RTL patch, hashes and fingerprint |
| `eco/` | result-stream ECO script, shared ECO procedures, clock-wire hold, north-edge pin order and the ECO's func SDC |
| `scripts/` | own checks and the CI script |
| `signoff/` | sign-off configurations of both revisions, the ECO budgets and the locked limits |
| `runs/` | run table and records |
