# ==============================================================================
# eco.mk   ECO revision on the routed base database
# ==============================================================================
# Included after backend.mk, whose stage runner and settings it uses. The ECO
# reads the base revision (build/flow) and writes its own views to build/eco.

ECO_DIR     := $(PROJECT_DIR)/eco
ECO_BUILD   ?= $(PROJECT_DIR)/build/eco
ECO_BASE_DB ?= $(FLOW_BUILD)/6_final.odb
# The ECO works at the 150 MHz grade, the tighter of the two, and its result
# is read in both grades' modes.
ECO_SDC      = $(ECO_DIR)/constraints/func_150.sdc
ECO_REPORT_MODES = func_150:$(ECO_DIR)/constraints/func_150.sdc shift_150:$(PROJECT_DIR)/constraints/shift_150.sdc \
                   func:$(ECO_DIR)/constraints/func.sdc

# ------------------------------------------------------------------------------
# ECO settings
# ------------------------------------------------------------------------------
# Repeaters on the moved result nets, and the margin held under every slew
# and capacitance limit on the final read.
export ECO_REPEATER          = sg13g2_buf_4
export ECO_REPEATER_DISTANCE = 300

# res_tready fans out to the slice's enables with the least slack of the
# moved ports (-0.295 ns at slow with buf_4 every 300 um on the third pass).
# Its wire is not RC-limited at these lengths, so fewer and stronger stages
# are faster; a hop of 600 um stays under the antenna ratio of a buf_16 input.
export ECO_INPUT_REPEATER          = sg13g2_buf_16
export ECO_INPUT_REPEATER_DISTANCE = 600
export ECO_LIMIT_MARGIN      = 5

# Paths of the base within this margin of their setup limit at slow get
# their weak cells sized up before the route. The bus's new wires took 45 to
# 47 ps from the worst path (u_sequencer.read_start[0] to the feeder) in
# trials, one of which started at +0.102 ns, and two clean builds on
# different machines differed by 36 ps in this revision
# (runs/repeatability.rst).
export ECO_SETUP_MARGIN      = 0.15
export ECO_STRONG_BUFFER     = sg13g2_buf_8

# The ECO sizes the paths of at most this many endpoints within the margin,
# and stops before its first change when it counts more.
export ECO_SIZING_LIMIT      = 100

ECO_INPUTS = $(ECO_BASE_DB) $(ECO_DIR)/eco.tcl $(ECO_DIR)/common.tcl $(ECO_DIR)/clock_wires.tcl $(ECO_DIR)/north_pins.txt \
             $(ECO_SDC) $(ECO_DIR)/eco.mk $(FLOW_DIR)/electrical.tcl $(BACKEND_COMMON)

# ------------------------------------------------------------------------------
# ECO database and views
# ------------------------------------------------------------------------------
# The base revision is taken as it stands, so that this target never starts
# the base flow: run make final first where it must be rebuilt.
.PHONY: eco do-eco
eco: do-eco
	@mkdir -p $(ECO_BUILD)/logs
	@for entry in $(ECO_REPORT_MODES); do \
	  mode=$${entry%%:*}; sdc=$${entry#*:}; \
	  $(FIXED_PATH) env FLOW_BUILD=$(ECO_BUILD) SDC_FILE=$$sdc ECO_MODE=$$mode \
	    STAGE_SCRIPT=$(ECO_DIR)/report.tcl $(STAGE_OPENROAD) $(FLOW_DIR)/run_script.tcl \
	    > $(ECO_BUILD)/logs/report_$$mode.log 2>&1 || { tail -n 40 $(ECO_BUILD)/logs/report_$$mode.log; exit 1; }; \
	done
	@cat $(ECO_BUILD)/reports/eco_changes.rpt $(ECO_BUILD)/reports/eco_timing_func_150.rpt \
	  $(ECO_BUILD)/reports/eco_timing_shift_150.rpt $(ECO_BUILD)/reports/eco_timing_func.rpt

do-eco: STAMPS    = $(ECO_BUILD)/stamps
do-eco: FLOW_LOGS = $(ECO_BUILD)/logs
do-eco: $(ECO_BASE_DB) $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB)
	$(call run_stage,eco,$(ECO_INPUTS),$(ECO_BUILD)/6_final.gds, \
	  $(FIXED_PATH) env FLOW_BUILD=$(ECO_BUILD) SDC_FILE=$(ECO_SDC) ECO_BASE_DB=$(ECO_BASE_DB) \
	  ECO_PINS=$(ECO_DIR)/north_pins.txt STAGE_SCRIPT=$(ECO_DIR)/eco.tcl $(STAGE_OPENROAD) $(FLOW_DIR)/run_script.tcl)

# ------------------------------------------------------------------------------
# Sizing count on a bad input
# ------------------------------------------------------------------------------
# A margin of 1000 ns puts every timed endpoint of the base within it, far
# more than ECO_SIZING_LIMIT, so the stage must stop at its count, before the
# pins move.
ECO_SIZING_BAD ?= $(PROJECT_DIR)/build/checks/eco_sizing_bad

.PHONY: check-eco-sizing-bad
check-eco-sizing-bad: $(ECO_BASE_DB) $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB)
	@mkdir -p $(ECO_SIZING_BAD)
	! $(FIXED_PATH) env FLOW_BUILD=$(ECO_SIZING_BAD) SDC_FILE=$(ECO_SDC) ECO_BASE_DB=$(ECO_BASE_DB) \
	  ECO_PINS=$(ECO_DIR)/north_pins.txt ECO_SETUP_MARGIN=1000 ECO_SIZING_LIMIT=$(ECO_SIZING_LIMIT) \
	  STAGE_SCRIPT=$(ECO_DIR)/eco.tcl $(STAGE_OPENROAD) $(FLOW_DIR)/run_script.tcl > $(ECO_SIZING_BAD)/eco.log 2>&1
	grep '^Error: [0-9]* endpoints lie within 1000 ns of their setup limit at slow, more than ECO_SIZING_LIMIT ($(ECO_SIZING_LIMIT))$$' \
	  $(ECO_SIZING_BAD)/eco.log
	! grep -q '^Result pins on the north edge' $(ECO_SIZING_BAD)/eco.log
