# ==============================================================================
# flow.mk   Make rules of the flow stages
# ==============================================================================
# Each stage keeps a stamp that holds the hash of its inputs' content and of
# its predecessor's stamp. A stage runs again only when that hash changes or
# its database is missing, so a touched but unchanged file costs nothing. A
# lock keeps a second run out of a stage that is running in the same folder.

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

RTL_NAMES  := $(notdir $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v)))
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,$(RTL_NAMES))

include $(FLOW_DIR)/config.mk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

export NUM_CORES  ?= 8
export FLOW_BUILD  = $(PROJECT_DIR)/build/flow
export TMPDIR      = /tmp

ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_BUILD) \
                NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS  = $(FLOW_BUILD)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
export SYNTH_NETLIST = $(ORFS_RESULTS)/1_2_yosys.v

OPENROAD      = openroad -no_init -exit -threads $(NUM_CORES)

# Every stage whose result depends on the thread count runs at FLOW_THREADS
# (config.mk), so that NUM_CORES sets only how many jobs run side by side.
STAGE_OPENROAD = env NUM_CORES=$(FLOW_THREADS) openroad -no_init -exit -threads $(FLOW_THREADS)
STAMPS        = $(FLOW_BUILD)/stamps
FLOW_LOGS     = $(FLOW_BUILD)/logs

STAGE_COMMON  = $(FLOW_DIR)/stage.tcl $(FLOW_DIR)/config.mk
SDC_INPUTS    = $(wildcard $(PROJECT_DIR)/constraints/*.sdc)

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------
# $(call run_stage,NAME,INPUT FILES,OUTPUT,COMMAND)
define run_stage
	@mkdir -p $(STAMPS) $(FLOW_LOGS)
	@set -e; \
	hash=$$(cat $(2) | sha256sum | cut -d' ' -f1); \
	if [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ] && [ -f $(3) ]; then \
	  echo "$(1): inputs unchanged, kept $(3)"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running, log in $(FLOW_LOGS)/$(1).log"; \
	  exec 9> $(STAMPS)/$(1).lock; \
	  flock -n 9 || { echo "$(1): FAILED, another run holds $(STAMPS)/$(1).lock"; exit 1; }; \
	  $(4) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(1).log; echo "$(1): FAILED"; exit 1; }; \
	  test -f $(3) || { echo "$(1): FAILED, $(3) was not written"; exit 1; }; \
	  echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# A stage script is read whole before it runs (run_script.tcl), at one fixed
# path and environment (fixed_path.sh).
FIXED_PATH       = PROJECT_DIR=$(PROJECT_DIR) $(FLOW_DIR)/fixed_path.sh
openroad_session = $(FIXED_PATH) env STAGE_SCRIPT=$(FLOW_DIR)/$(1).tcl $(STAGE_OPENROAD) $(FLOW_DIR)/run_script.tcl
openroad_stage   = $(if $(filter detail_route,$(1)),$(DETAIL_ROUTE_SESSIONS),$(call openroad_session,$(1)))

# Stage 5_2 makes one detailed route a session (detail_route.tcl says why),
# and a new session starts from the last one's database until the stage's
# own database is written. The route, the first round, five sets of up to
# ANTENNA_ITERATIONS (5) antenna rounds and a strong round each (the first
# set and ROUTE_STRONG_PASSES, 4, more), and the last session make 33 at
# most, so forty are allowed.
DETAIL_ROUTE_SESSIONS = ( rm -f $(FLOW_BUILD)/5_2_state.tcl $(FLOW_BUILD)/5_2_step_*.odb \
                            $(FLOW_BUILD)/5_2_detail_route.odb && \
                          for session in $$(seq 1 40); do \
                            echo "=== session $$session"; \
                            $(call openroad_session,detail_route) || exit 1; \
                            test -f $(FLOW_BUILD)/5_2_detail_route.odb && exit 0; \
                          done; echo "5_2: no result after 40 sessions"; exit 1 )

# ------------------------------------------------------------------------------
# Run-time views
# ------------------------------------------------------------------------------
$(SRAM_LIB_COPIES)/%.lib: $(PLATFORM_VIEWS)/lib/%.lib
	@mkdir -p $(dir $@)
	sed -e 's/max_capacitance *: *"6\.4e-14"/max_capacitance : 0.064/' $< > $@.part
	grep -q 'max_capacitance : 0.064' $@.part
	! grep -q '6\.4e-14' $@.part
	mv $@.part $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# synth is the netlist that the base flow builds and signoff reads, and
# synth-release another name for it, kept for the own checks.
.PHONY: synth synth-release
synth: $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB)
	$(call run_stage,1_synth,$(VERILOG_FILES) $(LIB_FILES) $(FLOW_DIR)/config.mk,$(SYNTH_NETLIST), \
	  $(ORFS) clean_synth && $(ORFS) $(SYNTH_NETLIST))

export RELEASE_NETLIST = $(SYNTH_NETLIST)

synth-release: synth

# ------------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ------------------------------------------------------------------------------
.PHONY: floorplan do-2_1_floorplan do-2_2_scan do-2_3_pdn
floorplan: do-2_3_pdn

do-2_1_floorplan: synth
	$(call run_stage,2_1_floorplan,$(STAMPS)/1_synth $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/macro_diodes.tcl $(STAGE_COMMON) $(SDC_INPUTS), \
	  $(FLOW_BUILD)/2_1_floorplan.odb, \
	  sed -E 's/\(\* src = "[^"]*" \*\)//g' $(SYNTH_NETLIST) > $(FLOW_BUILD)/1_synth.v && \
	  $(call openroad_stage,floorplan))

do-2_2_scan: do-2_1_floorplan
	$(call run_stage,2_2_scan,$(STAMPS)/2_1_floorplan $(FLOW_DIR)/scan.tcl $(STAGE_COMMON) $(SDC_INPUTS), \
	  $(FLOW_BUILD)/2_2_scan.odb,$(call openroad_stage,scan))

do-2_3_pdn: do-2_2_scan
	$(call run_stage,2_3_pdn,$(STAMPS)/2_2_scan $(FLOW_DIR)/pdn.tcl $(STAGE_COMMON) $(SDC_INPUTS), \
	  $(FLOW_BUILD)/2_3_pdn.odb,$(call openroad_stage,pdn))

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
.PHONY: place do-3_1_global_place do-3_2_stitch do-3_2_resize do-3_2_spares do-3_3_detail_place
place: do-3_3_detail_place

do-3_1_global_place: do-2_3_pdn
	$(call run_stage,3_1_global_place,$(STAMPS)/2_3_pdn $(FLOW_DIR)/global_place.tcl $(STAGE_COMMON) $(SDC_INPUTS), \
	  $(FLOW_BUILD)/3_1_global_place.odb,$(call openroad_stage,global_place))

do-3_2_stitch: do-3_1_global_place
	$(call run_stage,3_2_stitch,$(STAMPS)/3_1_global_place $(FLOW_DIR)/stitch.tcl $(STAGE_COMMON) $(SDC_INPUTS), \
	  $(FLOW_BUILD)/3_2_stitch.odb,$(call openroad_stage,stitch))

do-3_2_resize: do-3_2_stitch
	$(call run_stage,3_2_resize,$(STAMPS)/3_2_stitch $(FLOW_DIR)/resize.tcl $(STAGE_COMMON) $(SDC_INPUTS), \
	  $(FLOW_BUILD)/3_2_resize.odb,$(call openroad_stage,resize))

do-3_2_spares: do-3_2_resize
	$(call run_stage,3_2_spares,$(STAMPS)/3_2_resize $(FLOW_DIR)/spares.tcl $(STAGE_COMMON) $(SDC_INPUTS), \
	  $(FLOW_BUILD)/3_2_spares.odb,$(call openroad_stage,spares))

do-3_3_detail_place: do-3_2_spares
	$(call run_stage,3_3_detail_place,$(STAMPS)/3_2_spares $(FLOW_DIR)/detail_place.tcl $(STAGE_COMMON) $(SDC_INPUTS), \
	  $(FLOW_BUILD)/3_3_detail_place.odb,$(call openroad_stage,detail_place))

# ------------------------------------------------------------------------------
# Experiments
# ------------------------------------------------------------------------------
# One stage script on the databases of another folder, with no stamp and no
# predecessor: make experiment STAGE=detail_route FLOW_BUILD=/some/folder.
.PHONY: experiment
experiment:
	@test -n "$(STAGE)" -a -f $(FLOW_DIR)/$(STAGE).tcl || { echo "experiment: give STAGE=NAME of flow/NAME.tcl"; exit 1; }
	$(call openroad_stage,$(STAGE)) > $(FLOW_BUILD)/$(STAGE).log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# check-floorplan holds the placed database to the plan. ci-flow runs the
# stages with their own checks through global placement and on to the legal
# placement, because cells of a global placement still overlap the SRAM halos,
# and holds that to the plan too. With synthesis it takes about five minutes.
CHECK_DB ?= $(FLOW_BUILD)/3_3_detail_place.odb

check_floorplan = FLOORPLAN_DB=$(1) FLOW_CONFIG=$(FLOW_DIR)/config.mk \
                  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl \
                  > $(FLOW_BUILD)/reports/$(2) 2>&1; \
                  status=$$?; cat $(FLOW_BUILD)/reports/$(2); exit $$status

.PHONY: check-floorplan ci-flow
check-floorplan: place
	@$(call check_floorplan,$(CHECK_DB),check_floorplan.rpt)

ci-flow: place
	@$(call check_floorplan,$(FLOW_BUILD)/3_3_detail_place.odb,check_floorplan_ci.rpt)

# A placed register taken off its clock must fail the constraint check, which
# passes the tied clock pins of the spare registers.
.PHONY: check-constraints-bad
check-constraints-bad: place
	! $(FIXED_PATH) env STAGE_SCRIPT=$(PROJECT_DIR)/tests/cases/constraints_bad/unclock.tcl \
	  $(OPENROAD) $(FLOW_DIR)/run_script.tcl > $(FLOW_BUILD)/reports/constraints_bad.log 2>&1
	grep -A1 '^  1 unclocked registers:$$' $(FLOW_BUILD)/reports/constraints_bad.log | grep -q '/CLK$$'

# The plan's own small floorplan must pass, and each faulty copy must fail.
FLOORPLAN_CASES = $(PROJECT_DIR)/tests/cases/floorplan_bad
FLOORPLAN_DEFS  = $(FLOW_BUILD)/floorplan_cases

.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(FLOW_BUILD)/reports
	FLOORPLAN_CASES_OUT=$(FLOORPLAN_DEFS) $(OPENROAD) $(FLOORPLAN_CASES)/make_cases.tcl \
	  > $(FLOW_BUILD)/reports/floorplan_cases.log 2>&1
	FLOORPLAN_DB=$(FLOORPLAN_DEFS)/good.def FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/reports/floorplan_good.rpt 2>&1
	! FLOORPLAN_DB=$(FLOORPLAN_DEFS)/sram_rotated.def FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/reports/floorplan_rotated.rpt 2>&1
	grep -q '^FAIL  orientation    bank 2' $(FLOW_BUILD)/reports/floorplan_rotated.rpt
	! FLOORPLAN_DB=$(FLOORPLAN_DEFS)/pin_moved.def FLOW_CONFIG=$(FLOW_DIR)/config.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/reports/floorplan_pin_moved.rpt 2>&1
	grep -q '^FAIL  pins.*pix_tvalid:north' $(FLOW_BUILD)/reports/floorplan_pin_moved.rpt
	! FLOORPLAN_DB=$(FLOORPLAN_DEFS)/good.def FLOW_CONFIG=$(FLOORPLAN_CASES)/top_metal2.mk \
	  $(OPENROAD) $(PROJECT_DIR)/scripts/check_floorplan.tcl > $(FLOW_BUILD)/reports/floorplan_top_metal2.rpt 2>&1
	grep -q '^FAIL  layers         MAX_ROUTING_LAYER is TopMetal2' $(FLOW_BUILD)/reports/floorplan_top_metal2.rpt
	@echo "check-floorplan-bad: the good case passes and every faulty case fails"

# Timing of the placement or of the tree as signoff's modes read it, with the
# test controls held, at both grades: make report-modes REPORT_STAGE=4_cts
REPORT_STAGE ?= 3_3_detail_place
REPORT_MODES ?= func_150 shift_150 func shift

.PHONY: report-modes
report-modes:
	@for mode in $(REPORT_MODES); do \
	  REPORT_STAGE=$(REPORT_STAGE) SDC_FILE=$(PROJECT_DIR)/constraints/$$mode.sdc \
	    $(OPENROAD) $(FLOW_DIR)/report_modes.tcl \
	    > $(FLOW_LOGS)/report_$(REPORT_STAGE)_$$mode.log 2>&1 || \
	    { tail -n 20 $(FLOW_LOGS)/report_$(REPORT_STAGE)_$$mode.log; exit 1; }; \
	  sed -n '/^Timing /,$$p' $(FLOW_LOGS)/report_$(REPORT_STAGE)_$$mode.log | grep -v '^\(Design area\|$$\)'; \
	done
