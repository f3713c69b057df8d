# ==============================================================================
# functional_eco.mk   Base revision 1.1 on the routed start
# ==============================================================================
# Included after backend.mk, whose stage runner and settings it uses. The
# start is the base flow's final database, built from the release 1.0 RTL.

FUNCTIONAL_ECO_DIR    := $(PROJECT_DIR)/functional_eco
FUNCTIONAL_ECO_BUILD   = $(PROJECT_DIR)/build/functional_eco
FUNCTIONAL_ECO_START  ?= $(FLOW_BUILD)/6_final.odb
FUNCTIONAL_ECO_SCAN   ?= $(FLOW_BUILD)/reports/scan_chains.rpt

FUNCTIONAL_ECO_INPUTS = $(FUNCTIONAL_ECO_START) $(FUNCTIONAL_ECO_SCAN) \
                        $(FUNCTIONAL_ECO_DIR)/functional_eco.tcl $(ECO_DIR)/common.tcl \
                        $(ECO_DIR)/clock_wires.tcl $(FLOW_DIR)/electrical.tcl $(BACKEND_COMMON)

# ------------------------------------------------------------------------------
# Functional ECO database and views
# ------------------------------------------------------------------------------
# The start is taken as it stands, so that this target never starts the base
# flow: run make final first where the start must be rebuilt.
.PHONY: functional-eco do-functional-eco do-functional-eco-route
functional-eco: do-functional-eco
	@cat $(FUNCTIONAL_ECO_BUILD)/reports/eco_changes.rpt

# The change and its route run in one session, and the antenna rounds, fill
# and views in a second one (functional_eco_finish.tcl says why).
FUNCTIONAL_ECO_SESSION = FLOW_BUILD=$(FUNCTIONAL_ECO_BUILD) SDC_FILE=$(PROJECT_DIR)/constraints/flow.sdc \
                         FUNCTIONAL_ECO_START=$(FUNCTIONAL_ECO_START) FUNCTIONAL_ECO_SCAN_REPORT=$(FUNCTIONAL_ECO_SCAN)

do-functional-eco-route: STAMPS    = $(FUNCTIONAL_ECO_BUILD)/stamps
do-functional-eco-route: FLOW_LOGS = $(FUNCTIONAL_ECO_BUILD)/logs
do-functional-eco-route: $(FUNCTIONAL_ECO_START) $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB)
	$(call run_stage,functional_eco_route,$(FUNCTIONAL_ECO_INPUTS),$(FUNCTIONAL_ECO_BUILD)/functional_eco_routed.odb, \
	  $(FUNCTIONAL_ECO_SESSION) STAGE_SCRIPT=$(FUNCTIONAL_ECO_DIR)/functional_eco.tcl \
	  $(OPENROAD) $(FLOW_DIR)/run_script.tcl)

do-functional-eco: STAMPS    = $(FUNCTIONAL_ECO_BUILD)/stamps
do-functional-eco: FLOW_LOGS = $(FUNCTIONAL_ECO_BUILD)/logs
do-functional-eco: do-functional-eco-route
	$(call run_stage,functional_eco_finish,$(FUNCTIONAL_ECO_BUILD)/stamps/functional_eco_route \
	  $(FUNCTIONAL_ECO_DIR)/functional_eco_finish.tcl,$(FUNCTIONAL_ECO_BUILD)/6_final.gds, \
	  $(FUNCTIONAL_ECO_SESSION) STAGE_SCRIPT=$(FUNCTIONAL_ECO_DIR)/functional_eco_finish.tcl \
	  $(OPENROAD) $(FLOW_DIR)/run_script.tcl)
