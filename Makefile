# ==============================================================================
# Makefile   Build, check and sign-off targets of overlay_engine
# ==============================================================================
# Every result is rebuilt from the committed files. build/ may be a link.

SHELL := /bin/bash
export TMPDIR = /tmp

PYTHON_EXE    ?= /opt/eda/bin/python3
SIGNOFF_CONFIG = signoff/overlay_engine.toml
CHECK_BUILD    = build/checks
STDCELL_SLOW   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
RTL_FILES      = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := help

include flow/flow.mk
include flow/backend.mk
include eco/eco.mk
include flow/handoff.mk
include formal/rtl_equivalence.mk

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------
.PHONY: cases check-cases model-check
cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

model-check:
	python3 model/overlay_model.py

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------
.PHONY: bench bench-mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------
.PHONY: check-dr5 check-dr5-bad check-reset-x check-reset-x-netlist check-reset-x-bad
check-dr5: synth-release
	NETLIST=$(RELEASE_NETLIST) TOP=overlay_engine SDC=constraints/func.sdc \
	LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" sta -no_init -exit scripts/check_dr5.tcl

# The bad input must fail the check.
check-dr5-bad:
	! NETLIST=tests/cases/dr5_bad/netlist.v TOP=dr5_bad SDC=tests/cases/dr5_bad/clocks.sdc \
	  LIBS="$(STDCELL_SLOW)" sta -no_init -exit scripts/check_dr5.tcl

check-reset-x:
	scripts/check_reset_x.sh $(CHECK_BUILD)/reset_x_rtl $(RTL_FILES)

check-reset-x-netlist: synth-release
	scripts/check_reset_x.sh $(CHECK_BUILD)/reset_x_netlist $(RELEASE_NETLIST)

# Copies of the RTL whose input buffer count or write response valid keeps
# no reset must each fail the check in simulation.
RESET_X_BAD = reset_x_bad reset_x_bvalid_bad

check-reset-x-bad:
	for case in $(RESET_X_BAD); do \
	  rm -rf $(CHECK_BUILD)/$$case && mkdir -p $(CHECK_BUILD)/$$case/rtl || exit 1; \
	  cp $(RTL_FILES) $(CHECK_BUILD)/$$case/rtl/ || exit 1; \
	  patch -s -d $(CHECK_BUILD)/$$case -p1 < tests/cases/$$case.patch || exit 1; \
	  ! scripts/check_reset_x.sh $(CHECK_BUILD)/$$case/out $(addprefix $(CHECK_BUILD)/$$case/,$(RTL_FILES)) \
	    > $(CHECK_BUILD)/$$case.log 2>&1 || { echo "$$case: the check passed"; exit 1; }; \
	  grep -E '^RESET-X FAIL: [0-9]+ unknown or wrong' $(CHECK_BUILD)/$$case.log || exit 1; \
	done

# A copy of the RTL whose STATUS.BACKPRESSURE ignores CLEAR, and one whose
# DROPS wraps, must fail the backpressure run, and the committed RTL must
# pass it.
BENCH_BAD = $(CHECK_BUILD)/backpressure_bad

.PHONY: check-bench-bad
check-bench-bad:
	rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)/rtl
	cp $(RTL_FILES) $(BENCH_BAD)/rtl/
	patch -s -d $(BENCH_BAD) -p1 < tests/cases/backpressure_bad.patch
	! scripts/check_bench.sh $(BENCH_BAD)/out $(addprefix $(BENCH_BAD)/,$(RTL_FILES)) \
	  +test=backpressure +seed=7 > $(BENCH_BAD).log 2>&1 || { echo "backpressure_bad: the check passed"; exit 1; }
	grep -E '^ERROR cycle [0-9]+ \[backpressure\] after CLEAR: STATUS [0-9a-f]{8}, BACKPRESSURE expected 0$$' $(BENCH_BAD).log
	grep '^CHECK-BENCH FAIL: .*: the bench failed$$' $(BENCH_BAD).log
	rm -rf $(CHECK_BUILD)/drops_wrap_bad && mkdir -p $(CHECK_BUILD)/drops_wrap_bad/rtl
	cp $(RTL_FILES) $(CHECK_BUILD)/drops_wrap_bad/rtl/
	patch -s -d $(CHECK_BUILD)/drops_wrap_bad -p1 < tests/cases/drops_wrap_bad.patch
	! scripts/check_bench.sh $(CHECK_BUILD)/drops_wrap_bad/out $(addprefix $(CHECK_BUILD)/drops_wrap_bad/,$(RTL_FILES)) \
	  +test=backpressure +seed=7 > $(CHECK_BUILD)/drops_wrap_bad.log 2>&1 || { echo "drops_wrap_bad: the check passed"; exit 1; }
	grep -E '^ERROR cycle [0-9]+ \[backpressure\] one drop over 65535: DROPS 00000000, expected 65535$$' $(CHECK_BUILD)/drops_wrap_bad.log
	grep '^CHECK-BENCH FAIL: .*: the bench failed$$' $(CHECK_BUILD)/drops_wrap_bad.log
	scripts/check_bench.sh $(CHECK_BUILD)/backpressure_good $(RTL_FILES) +test=backpressure +seed=7

# Scan shift through every chain, on the stitched netlist
SCAN_NETLIST ?= $(FLOW_BUILD)/3_2_stitch.v
SCAN_REPORT  ?= $(FLOW_BUILD)/reports/scan_chains.rpt

.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift: do-3_2_stitch
	scripts/check_scan_shift.sh $(CHECK_BUILD)/scan_shift $(SCAN_NETLIST) $(SCAN_REPORT)

# A cut chain, two crossed chains, a chain that mixes clocks and a clock gate
# that stays shut in shift must each fail.
check-scan-shift-bad: do-3_2_stitch
	for mode in cut swap mix sce; do \
	  tclsh tests/cases/scan_bad/break_chain.tcl $$mode $(SCAN_REPORT) \
	    $(SCAN_NETLIST) $(CHECK_BUILD)/scan_bad_$$mode.v || exit 1; \
	  ! scripts/check_scan_shift.sh $(CHECK_BUILD)/scan_bad_$$mode $(CHECK_BUILD)/scan_bad_$$mode.v \
	    $(SCAN_REPORT) > $(CHECK_BUILD)/scan_bad_$$mode.log 2>&1 || exit 1; \
	  grep -q '^SCAN FAIL chain' $(CHECK_BUILD)/scan_bad_$$mode.log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Read path
# ------------------------------------------------------------------------------
# Five register stages from each SRAM read to the accumulators, on a netlist
READ_PATH_NETLIST ?= $(SYNTH_NETLIST)
READ_PATH_BAD      = $(CHECK_BUILD)/read_path_bad

.PHONY: check-read-path check-read-path-bad
check-read-path:
	NETLIST=$(READ_PATH_NETLIST) LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" \
	  sta -no_init -exit scripts/check_read_path.tcl

# A copy of the RTL whose row register takes its word one cycle late must
# fail, and an unpatched copy synthesized the same way must pass.
check-read-path-bad:
	rm -rf $(READ_PATH_BAD) && mkdir -p $(READ_PATH_BAD)/good/rtl $(READ_PATH_BAD)/bad/rtl
	cp $(RTL_FILES) $(READ_PATH_BAD)/good/rtl/
	cp $(RTL_FILES) $(READ_PATH_BAD)/bad/rtl/
	patch -s -d $(READ_PATH_BAD)/bad -p1 < tests/cases/read_path_bad/extra_stage.patch
	for case in good bad; do \
	  RTL="$(addprefix $(READ_PATH_BAD)/$$case/,$(RTL_FILES))" NETLIST=$(READ_PATH_BAD)/$$case/netlist.v \
	  STDCELL_SLOW=$(STDCELL_SLOW) SRAM_SLOW=$(SRAM_SLOW) \
	    yosys -q -l $(READ_PATH_BAD)/$$case/synth.log -c tests/cases/read_path_bad/synth.tcl || exit 1; \
	done
	NETLIST=$(READ_PATH_BAD)/good/netlist.v LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" \
	  sta -no_init -exit scripts/check_read_path.tcl > $(READ_PATH_BAD)/good.log 2>&1 \
	  || { tail -n 1 $(READ_PATH_BAD)/good.log; exit 1; }
	! NETLIST=$(READ_PATH_BAD)/bad/netlist.v LIBS="$(STDCELL_SLOW) $(SRAM_SLOW)" \
	  sta -no_init -exit scripts/check_read_path.tcl > $(READ_PATH_BAD)/bad.log 2>&1 \
	  || { echo "read_path_bad: the check passed"; exit 1; }
	grep -E '^READ-PATH stage 2: [0-9]+ u_feeder\.west_held \(not allowed\)$$' $(READ_PATH_BAD)/bad.log
	tail -n 1 $(READ_PATH_BAD)/bad.log | grep -E '^READ-PATH FAIL: [0-9]+ accumulator registers at depth 6, not 5; '

# ------------------------------------------------------------------------------
# Spare registers
# ------------------------------------------------------------------------------
# A copy of the base revision with spare register 9 wired into the logic but
# its clock still tied (clock_tied), clocked with every other pin still tied
# (clock_only), or wired and clocked but off the chains (off_chain) must fail
# the scan shift and floorplan checks, and the first two the clock tree check
# too, each on a line that names the cell. The same register stitched into
# chain 5 (on_chain) must pass all three.
SPARES_START  ?= $(BASE_FINAL_DB)
SPARES_CHAINS ?= build/flow/reports/scan_chains.rpt
SPARES_BAD     = $(CHECK_BUILD)/spares_bad

.PHONY: check-spares-bad
check-spares-bad:
	mkdir -p $(SPARES_BAD) $(FLOW_BUILD)/reports
	for case in clock_tied clock_only off_chain on_chain; do \
	  SPARES_CASE=$$case SPARES_START=$(SPARES_START) SPARES_CHAINS=$(SPARES_CHAINS) SPARES_OUT=$(SPARES_BAD)/$$case \
	    openroad -no_init -exit -threads 1 tests/cases/spares_bad/wire_spare.tcl > $(SPARES_BAD)/$$case.log 2>&1 || exit 1; \
	done
	for case in clock_tied clock_only off_chain; do \
	  ! scripts/check_scan_shift.sh $(SPARES_BAD)/scan_$$case $(SPARES_BAD)/$$case.v $(SPARES_CHAINS) \
	    > $(SPARES_BAD)/scan_$$case.log 2>&1 || { echo "$$case: the scan shift check passed"; exit 1; }; \
	  grep '^SCAN FAIL: scan flop spare_9_flop is on no chain' $(SPARES_BAD)/scan_$$case.log || exit 1; \
	  ! FLOORPLAN_DB=$(SPARES_BAD)/$$case.odb FLOW_CONFIG=$(FLOW_DIR)/config.mk $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(SPARES_BAD)/floorplan_$$case.rpt 2>&1 || { echo "$$case: the floorplan check passed"; exit 1; }; \
	  grep '^FAIL  chains .* 1 on none spare_9_flop' $(SPARES_BAD)/floorplan_$$case.rpt || exit 1; \
	done
	grep '^SCAN FAIL: scan flop spare_9_flop has its clock pin tied' $(SPARES_BAD)/scan_clock_tied.log
	grep '^FAIL  scan .* CLK not driven from core_clk or cfg_clk spare_9_flop' $(SPARES_BAD)/floorplan_clock_tied.rpt
	! $(call check_clock_tree,$(SPARES_BAD)/clock_tied.odb,$(CLOCK_TREE_LIMITS),$(CLOCK_TREE_MODES),spares_clock_tied.rpt)
	grep '^FAIL  clocks   func slow: .* spare_9_flop/CLK' $(FLOW_BUILD)/reports/spares_clock_tied.rpt
	! $(call check_clock_tree,$(SPARES_BAD)/clock_only.odb,$(CLOCK_TREE_LIMITS),$(CLOCK_TREE_MODES),spares_clock_only.rpt)
	grep '^FAIL  idle     func slow: .* spare_9_flop/CLK' $(FLOW_BUILD)/reports/spares_clock_only.rpt
	$(call check_clock_tree,$(SPARES_BAD)/off_chain.odb,$(CLOCK_TREE_LIMITS),$(CLOCK_TREE_MODES),spares_off_chain.rpt)
	scripts/check_scan_shift.sh $(SPARES_BAD)/scan_on_chain $(SPARES_BAD)/on_chain.v $(SPARES_BAD)/on_chain_chains.rpt \
	  > $(SPARES_BAD)/scan_on_chain.log 2>&1
	FLOORPLAN_DB=$(SPARES_BAD)/on_chain.odb FLOW_CONFIG=$(FLOW_DIR)/config.mk $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(SPARES_BAD)/floorplan_on_chain.rpt 2>&1
	$(call check_clock_tree,$(SPARES_BAD)/on_chain.odb,$(CLOCK_TREE_LIMITS),$(CLOCK_TREE_MODES),spares_on_chain.rpt)
	@echo "check-spares-bad: each misused spare register fails, the stitched one passes"

FINAL_GDS ?= $(FLOW_BUILD)/6_final.gds

# Feed points for the static drop, from the grid of the placed database
.PHONY: power-sources
power-sources: do-2_3_pdn
	POWER_DB=$(FLOW_BUILD)/2_3_pdn.odb POWER_SOURCES=signoff/power_sources.toml \
	openroad -no_init -exit scripts/power_sources.tcl

# Worst port slack by group under a mode's SDC, at the RC corners
PORT_SLACK_DB   ?= $(FLOW_BUILD)/6_final.odb
PORT_SLACK_SPEF ?= $(FLOW_BUILD)/6_final.spef
PORT_SLACK_SDC  ?= eco/constraints/func.sdc
PORT_SLACK_DIR  ?= build/port_slack
.PHONY: port-slack
port-slack:
	mkdir -p $(PORT_SLACK_DIR)
	PORT_SLACK_DB=$(PORT_SLACK_DB) PORT_SLACK_SPEF=$(PORT_SLACK_SPEF) PORT_SLACK_SDC=$(PORT_SLACK_SDC) \
	PORT_SLACK_DIR=$(PORT_SLACK_DIR) $(OPENROAD) scripts/port_slack.tcl | tee $(PORT_SLACK_DIR)/port_slack.rpt
	grep -q '^port_slack: 0 groups short' $(PORT_SLACK_DIR)/port_slack.rpt

# Port slack under the ECO budgets of both grades
.PHONY: port-slack-grades
port-slack-grades:
	$(MAKE) --no-print-directory port-slack PORT_SLACK_SDC=eco/constraints/func.sdc PORT_SLACK_DIR=$(PORT_SLACK_DIR)/137
	$(MAKE) --no-print-directory port-slack PORT_SLACK_SDC=eco/constraints/func_150.sdc PORT_SLACK_DIR=$(PORT_SLACK_DIR)/150

# A pixel budget of 7.0 ns must fail the port slack check.
.PHONY: port-slack-bad
port-slack-bad:
	! $(MAKE) --no-print-directory port-slack PORT_SLACK_SDC=tests/cases/port_slack_bad/func.sdc \
	  PORT_SLACK_DIR=build/port_slack_bad

.PHONY: check-electrical-reader
check-electrical-reader:
	tclsh scripts/check_electrical_reader.tcl

.PHONY: check-tm2 check-tm2-bad
check-tm2:
	$(PYTHON_EXE) scripts/check_tm2.py $(FINAL_GDS)

# Two wide lines too close must fail, and the same lines at the limit pass.
check-tm2-bad:
	mkdir -p $(CHECK_BUILD)
	$(PYTHON_EXE) tests/cases/tm2_bad/make_gds.py bad $(CHECK_BUILD)/tm2_bad.gds
	$(PYTHON_EXE) tests/cases/tm2_bad/make_gds.py good $(CHECK_BUILD)/tm2_good.gds
	! $(PYTHON_EXE) scripts/check_tm2.py $(CHECK_BUILD)/tm2_bad.gds --allow-shapes
	$(PYTHON_EXE) scripts/check_tm2.py $(CHECK_BUILD)/tm2_good.gds --allow-shapes

# The placed database must pass the floorplan check, and a copy of it filled
# to 62% must fail on utilization and nothing else. check-floorplan-bad runs
# this too, so CI sees the limit fail.
UTILIZATION_BAD = $(CHECK_BUILD)/utilization_bad

.PHONY: check-utilization-bad
check-floorplan-bad: check-utilization-bad
check-utilization-bad: place
	mkdir -p $(UTILIZATION_BAD)
	FLOORPLAN_DB=$(FLOW_BUILD)/3_3_detail_place.odb FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(UTILIZATION_BAD)/placed.rpt 2>&1
	UTILIZATION_DB=$(FLOW_BUILD)/3_3_detail_place.odb UTILIZATION_CASE=$(UTILIZATION_BAD)/filled.odb \
	  UTILIZATION_PERCENT=62 $(OPENROAD) tests/cases/utilization_bad/make_case.tcl \
	  > $(UTILIZATION_BAD)/make_case.log 2>&1
	! FLOORPLAN_DB=$(UTILIZATION_BAD)/filled.odb FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(UTILIZATION_BAD)/filled.rpt 2>&1
	grep '^FAIL  utilization' $(UTILIZATION_BAD)/filled.rpt
	test "$$(grep -c '^FAIL' $(UTILIZATION_BAD)/filled.rpt)" -eq 1

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# Each clock net's wires and vias against the layout the ECO started from.
# GROW names the leaf nets that may gain a branch, none in these releases.
CLOCK_WIRES_START    ?= $(BASE_FINAL_DB)
CLOCK_WIRES_REVISION ?= build/eco/6_final.odb
CLOCK_WIRES_GROW     ?=
CLOCK_WIRES_BAD       = $(CHECK_BUILD)/clock_wires_bad
CLOCK_WIRES           = openroad -no_init -exit -threads 1 scripts/check_clock_wires.tcl

.PHONY: check-clock-wires check-clock-wires-bad
check-clock-wires:
	mkdir -p $(CHECK_BUILD)
	CLOCK_WIRES_START=$(CLOCK_WIRES_START) CLOCK_WIRES_REVISION=$(CLOCK_WIRES_REVISION) \
	  CLOCK_WIRES_GROW='$(CLOCK_WIRES_GROW)' CLOCK_WIRES_REPORT=$(CHECK_BUILD)/clock_wires.details \
	  $(CLOCK_WIRES) > $(CHECK_BUILD)/clock_wires.rpt 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/clock_wires.rpt; exit $$status

# A clock wire moved by one track, a grown net left unlisted and a listed net
# that loses a via must each fail, and the start against itself must pass.
check-clock-wires-bad:
	mkdir -p $(CLOCK_WIRES_BAD)
	CLOCK_WIRES_CASE_START=$(CLOCK_WIRES_START) CLOCK_WIRES_CASE_DIR=$(CLOCK_WIRES_BAD) \
	  openroad -no_init -exit -threads 1 tests/cases/clock_wires_bad/move_wire.tcl > $(CLOCK_WIRES_BAD)/move_wire.log 2>&1
	CLOCK_WIRES_START=$(CLOCK_WIRES_START) CLOCK_WIRES_REVISION=$(CLOCK_WIRES_START) \
	  $(CLOCK_WIRES) > $(CLOCK_WIRES_BAD)/self.rpt 2>&1
	! CLOCK_WIRES_START=$(CLOCK_WIRES_START) CLOCK_WIRES_REVISION=$(CLOCK_WIRES_BAD)/moved.odb \
	  $(CLOCK_WIRES) > $(CLOCK_WIRES_BAD)/moved.rpt 2>&1
	grep '^FAIL  1 clock nets changed their wires or vias' $(CLOCK_WIRES_BAD)/moved.rpt
	CLOCK_WIRES_START=$(CLOCK_WIRES_START) CLOCK_WIRES_REVISION=$(CLOCK_WIRES_BAD)/grown.odb \
	  CLOCK_WIRES_GROW="$$(cat $(CLOCK_WIRES_BAD)/grow_net.txt)" $(CLOCK_WIRES) > $(CLOCK_WIRES_BAD)/grown.rpt 2>&1
	! CLOCK_WIRES_START=$(CLOCK_WIRES_START) CLOCK_WIRES_REVISION=$(CLOCK_WIRES_BAD)/grown.odb \
	  $(CLOCK_WIRES) > $(CLOCK_WIRES_BAD)/grown_unlisted.rpt 2>&1
	! CLOCK_WIRES_START=$(CLOCK_WIRES_START) CLOCK_WIRES_REVISION=$(CLOCK_WIRES_BAD)/grow_lost.odb \
	  CLOCK_WIRES_GROW="$$(cat $(CLOCK_WIRES_BAD)/grow_net.txt)" $(CLOCK_WIRES) > $(CLOCK_WIRES_BAD)/grow_lost.rpt 2>&1
	grep '^FAIL  .* may only grow, but lost 1 of its start shapes' $(CLOCK_WIRES_BAD)/grow_lost.rpt

# Power and IR drop at 150 MHz, while signoff's power check can't take the
# workload's cfg_clk (signoff/pending): the 137 MHz run of the same layout,
# every milliwatt scaled by 7.30 / 6.667, held to the 3% drop limit.
POWER_REPORT ?= build/signoff/overlay_engine/report.json

.PHONY: check-power-grade check-power-grade-bad
check-power-grade:
	python3 scripts/check_power_grade.py $(POWER_REPORT) 7.30 6.667 3

# A run whose 2.9% drop at 7.30 ns comes to 3.18% at 6.667 ns must fail.
check-power-grade-bad:
	mkdir -p $(CHECK_BUILD)
	! python3 scripts/check_power_grade.py tests/cases/power_grade_bad/report.json 7.30 6.667 3 \
	  > $(CHECK_BUILD)/power_grade_bad.log 2>&1 || { echo "check-power-grade-bad: the check passed"; exit 1; }
	grep '^POWER-GRADE FAIL: the scaled drop 3.175% is over 3.0%$$' $(CHECK_BUILD)/power_grade_bad.log

# ------------------------------------------------------------------------------
# Antenna ratios on the GDS
# ------------------------------------------------------------------------------
# The kit's antenna rules measured on each revision's GDS, with the wires and
# gates inside the SRAMs, by a stricter copy of the kit's deck
# (scripts/check_antenna_gds.sh). Each run takes over half an hour.
.PHONY: check-antenna-gds check-antenna-gds-eco check-antenna-gds-bad
check-antenna-gds:
	scripts/check_antenna_gds.sh $(CHECK_BUILD)/antenna_gds build/flow/6_final.gds overlay_engine build/flow/6_final.odb

check-antenna-gds-eco:
	scripts/check_antenna_gds.sh $(CHECK_BUILD)/antenna_gds_eco build/eco/6_final.gds overlay_engine build/eco/6_final.odb

# A drawn case of four gates (tests/cases/antenna_bad/make_gds.py): one with
# a large Metal2 plate and no diode, one whose diffusion only Metal3 joins, a
# clean one, and one at a ratio of 211.7, over 200 and within the allowance.
# The check must fail on the first two alone and list the last as standing,
# and pass the top cell that holds only the last two.
ANTENNA_BAD = $(CHECK_BUILD)/antenna_bad

check-antenna-gds-bad:
	mkdir -p $(ANTENNA_BAD)
	$(PYTHON_EXE) tests/cases/antenna_bad/make_gds.py $(ANTENNA_BAD)/antenna_bad.gds
	! scripts/check_antenna_gds.sh $(ANTENNA_BAD)/bad $(ANTENNA_BAD)/antenna_bad.gds antenna_bad \
	  > $(ANTENNA_BAD)/bad.log 2>&1 || { cat $(ANTENNA_BAD)/bad.log; echo "check-antenna-gds-bad: the check passed"; exit 1; }
	cat $(ANTENNA_BAD)/bad.log
	grep -q '^ANTENNA-GDS report: 18 items, 2 faulty gates, 1 standing (cumulative ratio at most 220)$$' $(ANTENNA_BAD)/bad.log
	grep -q '^  gate at 0.925 0.000: Ant.b_Metal2, ratio 268.3, fault$$' $(ANTENNA_BAD)/bad.log
	grep -q '^  gate at 30.925 0.000: Ant.b_Metal2, ratio 268.3, fault$$' $(ANTENNA_BAD)/bad.log
	grep -q '^  gate at 90.925 0.000: Ant.b_Metal2, ratio 211.7, stands$$' $(ANTENNA_BAD)/bad.log
	grep -q '^ANTENNA-GDS FAIL: antenna faults in ' $(ANTENNA_BAD)/bad.log
	scripts/check_antenna_gds.sh $(ANTENNA_BAD)/stands $(ANTENNA_BAD)/antenna_bad.gds antenna_stands \
	  > $(ANTENNA_BAD)/stands.log 2>&1 || { cat $(ANTENNA_BAD)/stands.log; echo "check-antenna-gds-bad: the standing gate failed"; exit 1; }
	cat $(ANTENNA_BAD)/stands.log
	grep -q '^  gate at 90.925 0.000: Ant.b_Metal2, ratio 211.7, stands$$' $(ANTENNA_BAD)/stands.log
	grep -q '^ANTENNA-GDS PASS: no antenna fault in .*, 1 gates standing at a cumulative ratio of at most 220$$' $(ANTENNA_BAD)/stands.log
	@echo "check-antenna-gds-bad: the gate without a diode and the gate whose diode only Metal3 joins fail, the gate at 211.7 stands"

# ------------------------------------------------------------------------------
# ECO revision checks
# ------------------------------------------------------------------------------
# The ECO revision starts from the base revision.
ECO_LAYOUT      ?= build/eco/6_final
ECO_CONFIG       = signoff/overlay_engine_eco.toml
ECO_REPORT      ?= build/signoff/overlay_engine_eco/report.json
BASE_FINAL_DB    = build/flow/6_final.odb
DISTURBANCE_BAD  = $(CHECK_BUILD)/disturbance_bad

.PHONY: check-disturbance check-disturbance-bad check-sram-placement check-sram-placement-bad
.PHONY: check-floorplan-eco check-floorplan-eco-bad
check-disturbance:
	python3 scripts/check_disturbance.py --report $(ECO_REPORT) --base $(BASE_FINAL_DB)

# A copy of the base with 5% of its cells moved and a report without the
# frozen figures must both fail. signoff's frozen check fails on the copy too,
# so its verdict is not read.
check-disturbance-bad:
	mkdir -p $(DISTURBANCE_BAD)
	DISTURB_START=$(BASE_FINAL_DB) DISTURB_OUT=$(DISTURBANCE_BAD)/moved.odb \
	  $(OPENROAD) tests/cases/disturbance_bad/move_cells.tcl > $(DISTURBANCE_BAD)/moved.log 2>&1
	-signoff run $(ECO_CONFIG) --only frozen -j $(NUM_CORES) -D odb=$(DISTURBANCE_BAD)/moved.odb \
	  --out build/signoff/ecocfg_disturbance_bad > $(DISTURBANCE_BAD)/signoff.log 2>&1
	! python3 scripts/check_disturbance.py --report build/signoff/ecocfg_disturbance_bad/report.json \
	  --base $(BASE_FINAL_DB) > $(DISTURBANCE_BAD)/moved.rpt 2>&1
	grep '^FAIL  disturbance .* above 4%' $(DISTURBANCE_BAD)/moved.rpt
	! python3 scripts/check_disturbance.py --report tests/cases/disturbance_bad/no_figures.json \
	  --base $(BASE_FINAL_DB) > $(DISTURBANCE_BAD)/no_figures.rpt 2>&1
	grep '^FAIL  disturbance .* gives no count' $(DISTURBANCE_BAD)/no_figures.rpt

check-sram-placement:
	SRAM_BASE_DB=$(BASE_FINAL_DB) SRAM_REVISION_DB=$(ECO_LAYOUT).odb \
	  $(OPENROAD) scripts/check_sram_placement.tcl

# A copy of the base with one SRAM moved by a site must fail.
check-sram-placement-bad:
	mkdir -p $(CHECK_BUILD)
	SRAM_MOVE_START=$(BASE_FINAL_DB) SRAM_MOVE_OUT=$(CHECK_BUILD)/sram_moved.odb \
	  $(OPENROAD) tests/cases/sram_placement_bad/move_sram.tcl > $(CHECK_BUILD)/sram_moved.log 2>&1
	! SRAM_BASE_DB=$(BASE_FINAL_DB) SRAM_REVISION_DB=$(CHECK_BUILD)/sram_moved.odb \
	  $(OPENROAD) scripts/check_sram_placement.tcl > $(CHECK_BUILD)/sram_moved.rpt 2>&1
	grep '^FAIL  u_bank5.u_sram' $(CHECK_BUILD)/sram_moved.rpt

check-floorplan-eco:
	mkdir -p $(CHECK_BUILD)
	FLOORPLAN_REVISION=eco FLOORPLAN_DB=$(ECO_LAYOUT).odb FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_eco.rpt 2>&1; \
	  status=$$?; cat $(CHECK_BUILD)/floorplan_eco.rpt; exit $$status

# The base layout must fail the ECO's pin sides and order on res_*, a copy of
# it with res_* on the west half of the north edge in the listed order must
# pass, and the same copy read against an order with two pins swapped must
# fail on the order alone.
check-floorplan-eco-bad:
	mkdir -p $(CHECK_BUILD)
	! FLOORPLAN_REVISION=eco FLOORPLAN_DB=$(BASE_FINAL_DB) FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_eco_base.rpt 2>&1
	grep '^FAIL  pins           res_\*: 35 pins, 35 off the north_west edge' $(CHECK_BUILD)/floorplan_eco_base.rpt
	grep '^FAIL  pins           north edge order' $(CHECK_BUILD)/floorplan_eco_base.rpt
	test "$$(grep -c '^FAIL  ' $(CHECK_BUILD)/floorplan_eco_base.rpt)" -eq 2
	PINS_START=$(BASE_FINAL_DB) PINS_OUT=$(CHECK_BUILD)/north_pins.odb \
	  $(OPENROAD) tests/cases/floorplan_eco/move_result_pins.tcl > $(CHECK_BUILD)/north_pins.log 2>&1
	FLOORPLAN_REVISION=eco FLOORPLAN_DB=$(CHECK_BUILD)/north_pins.odb FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_eco_north.rpt 2>&1
	! FLOORPLAN_REVISION=eco FLOORPLAN_DB=$(CHECK_BUILD)/north_pins.odb FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  FLOORPLAN_PIN_ORDER=tests/cases/floorplan_eco/swapped_pins.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_eco_swapped.rpt 2>&1
	grep '^FAIL  pins           north edge order: 35 of 35 res_\* pins listed' $(CHECK_BUILD)/floorplan_eco_swapped.rpt
	test "$$(grep -c '^FAIL  ' $(CHECK_BUILD)/floorplan_eco_swapped.rpt)" -eq 1

# ------------------------------------------------------------------------------
# Layout fingerprint
# ------------------------------------------------------------------------------
# FINGERPRINT_DB is fingerprinted into $(FINGERPRINT_DIR)/fingerprint.txt,
# with the sorted listing of every item beside it. check-fingerprint holds it
# to the committed FINGERPRINT_REFERENCE, and FINGERPRINT_LAYERS names the
# layers that may differ, the masks that a metal-only ECO remakes.
FINGERPRINT_DB        ?= $(BASE_FINAL_DB)
FINGERPRINT_DIR       ?= build/fingerprint
FINGERPRINT_REFERENCE ?=
FINGERPRINT_LAYERS    ?=
FINGERPRINT            = openroad -no_init -exit -threads 1 $(PROJECT_DIR)/scripts/layout_fingerprint.tcl
FINGERPRINT_CHECK      = python3 $(PROJECT_DIR)/scripts/check_fingerprint.py

.PHONY: fingerprint check-fingerprint check-fingerprint-bad
fingerprint:
	rm -rf $(FINGERPRINT_DIR)/listing && mkdir -p $(FINGERPRINT_DIR)
	FINGERPRINT_DB=$(FINGERPRINT_DB) FINGERPRINT_OUT=$(FINGERPRINT_DIR)/fingerprint.txt \
	  FINGERPRINT_LISTING=$(FINGERPRINT_DIR)/listing $(FINGERPRINT) > $(FINGERPRINT_DIR)/fingerprint.log 2>&1; \
	  status=$$?; tail -1 $(FINGERPRINT_DIR)/fingerprint.log; exit $$status

check-fingerprint: fingerprint
	@test -n "$(FINGERPRINT_REFERENCE)" || { echo "FAIL  FINGERPRINT_REFERENCE must name the committed fingerprint"; exit 1; }
	$(FINGERPRINT_CHECK) $(FINGERPRINT_DIR)/fingerprint.txt $(FINGERPRINT_REFERENCE) \
	  $(if $(FINGERPRINT_LAYERS),--layers $(FINGERPRINT_LAYERS)) > $(FINGERPRINT_DIR)/check.rpt; \
	  status=$$?; cat $(FINGERPRINT_DIR)/check.rpt; exit $$status

# The base fingerprinted twice, from two folders into two files, must give
# the same file and pass. A copy of it with one Metal3 segment moved by a
# track must fail on Metal3 and nothing else, and pass with Metal3 allowed.
# A fingerprint with an item missing, an unknown item or a cut hash must fail.
FINGERPRINT_BAD = $(CHECK_BUILD)/fingerprint_bad

check-fingerprint-bad:
	rm -rf $(FINGERPRINT_BAD) && mkdir -p $(FINGERPRINT_BAD)/again
	FINGERPRINT_DB=$(BASE_FINAL_DB) FINGERPRINT_OUT=$(FINGERPRINT_BAD)/base.txt \
	  $(FINGERPRINT) > $(FINGERPRINT_BAD)/base.log 2>&1
	cd $(FINGERPRINT_BAD)/again && FINGERPRINT_DB=$(abspath $(BASE_FINAL_DB)) FINGERPRINT_OUT=base_again.txt \
	  $(FINGERPRINT) > base_again.log 2>&1
	cmp $(FINGERPRINT_BAD)/base.txt $(FINGERPRINT_BAD)/again/base_again.txt
	$(FINGERPRINT_CHECK) $(FINGERPRINT_BAD)/again/base_again.txt $(FINGERPRINT_BAD)/base.txt > $(FINGERPRINT_BAD)/self.rpt
	FINGERPRINT_CASE_START=$(BASE_FINAL_DB) FINGERPRINT_CASE_OUT=$(FINGERPRINT_BAD)/moved.odb \
	  openroad -no_init -exit -threads 1 tests/cases/fingerprint_bad/move_segment.tcl > $(FINGERPRINT_BAD)/moved.log 2>&1
	FINGERPRINT_DB=$(FINGERPRINT_BAD)/moved.odb FINGERPRINT_OUT=$(FINGERPRINT_BAD)/moved.txt \
	  $(FINGERPRINT) > $(FINGERPRINT_BAD)/moved_fingerprint.log 2>&1
	! $(FINGERPRINT_CHECK) $(FINGERPRINT_BAD)/moved.txt $(FINGERPRINT_BAD)/base.txt > $(FINGERPRINT_BAD)/moved.rpt
	grep '^FAIL  Metal3.signal .* listing differs$$' $(FINGERPRINT_BAD)/moved.rpt
	test "$$(grep -c '^FAIL' $(FINGERPRINT_BAD)/moved.rpt)" -eq 1
	grep '^layers that differ: Metal3$$' $(FINGERPRINT_BAD)/moved.rpt
	$(FINGERPRINT_CHECK) $(FINGERPRINT_BAD)/moved.txt $(FINGERPRINT_BAD)/base.txt --layers Metal3 \
	  > $(FINGERPRINT_BAD)/moved_allowed.rpt
	grep '^PASS  Metal3.signal .* changed (allowed)$$' $(FINGERPRINT_BAD)/moved_allowed.rpt
	grep -v '^Via3.special ' $(FINGERPRINT_BAD)/base.txt > $(FINGERPRINT_BAD)/missing.txt
	! $(FINGERPRINT_CHECK) $(FINGERPRINT_BAD)/missing.txt $(FINGERPRINT_BAD)/base.txt > $(FINGERPRINT_BAD)/missing.rpt
	grep '^FAIL  file .* misses Via3.special$$' $(FINGERPRINT_BAD)/missing.rpt
	sed 's/^Metal5\.signal /Metal6.signal /' $(FINGERPRINT_BAD)/base.txt > $(FINGERPRINT_BAD)/unknown.txt
	! $(FINGERPRINT_CHECK) $(FINGERPRINT_BAD)/unknown.txt $(FINGERPRINT_BAD)/base.txt > $(FINGERPRINT_BAD)/unknown.rpt
	grep '^FAIL  file .* unknown item Metal6.signal$$' $(FINGERPRINT_BAD)/unknown.rpt
	sed -E 's/^(instances +[0-9]+ [0-9a-f]{32}).*/\1/' $(FINGERPRINT_BAD)/base.txt > $(FINGERPRINT_BAD)/cut.txt
	! $(FINGERPRINT_CHECK) $(FINGERPRINT_BAD)/cut.txt $(FINGERPRINT_BAD)/base.txt > $(FINGERPRINT_BAD)/cut.rpt
	grep '^FAIL  file .* instances can.t be parsed' $(FINGERPRINT_BAD)/cut.rpt

# The items that release 2.0 must keep from release 1.3 to drop into the
# top: the ports with their pins' layers and places, the outline and the
# TopMetal1 supply straps. check-dropin holds FINGERPRINT_DB to them in
# DROPIN_REFERENCE, the committed 1.3 fingerprint of the same revision.
DROPIN_REFERENCE ?= runs/fingerprints/base_1_3.txt
DROPIN_ITEMS      = design,units,die,core,pins,TopMetal1.special

.PHONY: check-dropin check-dropin-bad
check-dropin: fingerprint
	$(FINGERPRINT_CHECK) $(FINGERPRINT_DIR)/fingerprint.txt $(DROPIN_REFERENCE) --items $(DROPIN_ITEMS) \
	  > $(FINGERPRINT_DIR)/dropin.rpt; \
	  status=$$?; cat $(FINGERPRINT_DIR)/dropin.rpt; exit $$status

# The base must pass against DROPIN_REFERENCE. A copy of it with res_tdata[5]
# moved by one pin pitch must fail on pins and nothing else, and differ from
# the base in pins alone. An unknown or empty item list must fail.
DROPIN_BAD = $(CHECK_BUILD)/dropin_bad

check-dropin-bad:
	rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	FINGERPRINT_DB=$(BASE_FINAL_DB) FINGERPRINT_OUT=$(DROPIN_BAD)/base.txt \
	  $(FINGERPRINT) > $(DROPIN_BAD)/base.log 2>&1
	$(FINGERPRINT_CHECK) $(DROPIN_BAD)/base.txt $(DROPIN_REFERENCE) --items $(DROPIN_ITEMS) > $(DROPIN_BAD)/base.rpt
	grep '^compared items that differ: none$$' $(DROPIN_BAD)/base.rpt
	DROPIN_CASE_START=$(BASE_FINAL_DB) DROPIN_CASE_OUT=$(DROPIN_BAD)/moved.odb \
	  openroad -no_init -exit -threads 1 tests/cases/dropin_bad/move_pin.tcl > $(DROPIN_BAD)/moved.log 2>&1
	grep '^move_pin: res_tdata\[5\] ' $(DROPIN_BAD)/moved.log
	FINGERPRINT_DB=$(DROPIN_BAD)/moved.odb FINGERPRINT_OUT=$(DROPIN_BAD)/moved.txt \
	  $(FINGERPRINT) > $(DROPIN_BAD)/moved_fingerprint.log 2>&1
	! $(FINGERPRINT_CHECK) $(DROPIN_BAD)/moved.txt $(DROPIN_REFERENCE) --items $(DROPIN_ITEMS) > $(DROPIN_BAD)/moved.rpt
	grep '^FAIL  pins .* listing differs$$' $(DROPIN_BAD)/moved.rpt
	test "$$(grep -c '^FAIL' $(DROPIN_BAD)/moved.rpt)" -eq 1
	grep '^compared items that differ: pins$$' $(DROPIN_BAD)/moved.rpt
	! $(FINGERPRINT_CHECK) $(DROPIN_BAD)/moved.txt $(DROPIN_BAD)/base.txt > $(DROPIN_BAD)/moved_full.rpt
	test "$$(grep -c '^FAIL' $(DROPIN_BAD)/moved_full.rpt)" -eq 1
	grep '^FAIL  pins ' $(DROPIN_BAD)/moved_full.rpt
	! $(FINGERPRINT_CHECK) $(DROPIN_BAD)/base.txt $(DROPIN_REFERENCE) --items pins,Metal6.signal > $(DROPIN_BAD)/unknown.rpt
	grep '^FAIL  items .* unknown items: Metal6.signal$$' $(DROPIN_BAD)/unknown.rpt
	! $(FINGERPRINT_CHECK) $(DROPIN_BAD)/base.txt $(DROPIN_REFERENCE) --items , > $(DROPIN_BAD)/empty.rpt
	grep '^FAIL  items .* names no item$$' $(DROPIN_BAD)/empty.rpt

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
.PHONY: early ci help signoff release
# Rebuilds both layouts of release 2.0 (the base revision and the ECO
# revision on it) from the committed files, and runs the whole sign-off of
# each at 137 and at 150 MHz and the project's own checks on both layouts
# (scripts/signoff_all.sh). release runs the same four configurations
# against the release bars and the own checks again. The ECO takes its start
# as it stands, so .WAIT holds it back under -j.
signoff: final .WAIT eco
	bash scripts/signoff_all.sh

release: final .WAIT eco
	bash scripts/signoff_all.sh --release

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_3_detail_place.odb --out build/signoff/early

ci:
	bash scripts/ci.sh

help:
	@echo "targets: cases check-cases bench bench-mutants synth floorplan place"
	@echo "         ci-flow check-floorplan check-dr5 check-reset-x early ci"
	@echo "         cts route final check-clock-tree check-tm2 check-scan-shift signoff"
	@echo "         picture-placed picture-final"
	@echo "         check-floorplan-eco check-sram-placement check-disturbance release"

# ------------------------------------------------------------------------------
# Layout pictures
# ------------------------------------------------------------------------------
.PHONY: picture-placed
picture-placed: place
	mkdir -p build/pictures
	PICTURE_DB=$(FLOW_BUILD)/3_3_detail_place.odb PICTURE_BOXES=build/pictures/placed.boxes \
	openroad -no_init -exit scripts/dump_placement.tcl
	$(PYTHON_EXE) scripts/draw_placement.py build/pictures/placed.boxes runs/pictures/placed.png 1000

# The base revision by unit, and the congestion map of its global route,
# named by release.
PICTURE_RELEASE ?= 2_0

.PHONY: picture-final
picture-final:
	mkdir -p build/pictures
	PICTURE_DB=$(BASE_FINAL_DB) PICTURE_BOXES=build/pictures/final.boxes \
	openroad -no_init -exit scripts/dump_placement.tcl
	$(PYTHON_EXE) scripts/draw_placement.py build/pictures/final.boxes runs/pictures/final_$(PICTURE_RELEASE).png 1000
	cp $(FLOW_BUILD)/5_1_congestion.png runs/pictures/congestion_global_route_$(PICTURE_RELEASE).png

# The ECO layout, its repeaters and strong buffers in black
.PHONY: picture-eco
picture-eco:
	mkdir -p build/pictures
	PICTURE_DB=build/eco/6_final.odb PICTURE_BOXES=build/pictures/final_eco.boxes \
	openroad -no_init -exit scripts/dump_placement.tcl
	$(PYTHON_EXE) scripts/draw_placement.py build/pictures/final_eco.boxes runs/pictures/final_eco_$(PICTURE_RELEASE).png 1000
