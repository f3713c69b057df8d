# ==============================================================================
# metal_eco.mk   DROPS saturation by metal ECO on both revisions
# ==============================================================================
# Included after backend.mk and eco.mk, whose stage runner and settings it
# uses. Each revision's layout is taken as it stands, so that these targets
# never start the flow or an ECO before them.

METAL_ECO_DIR        := $(PROJECT_DIR)/metal_eco
METAL_ECO_BUILD      ?= $(PROJECT_DIR)/build/metal_eco
METAL_ECO_BASE_START ?= $(PROJECT_DIR)/build/flow/6_final.odb
METAL_ECO_ECO_START  ?= $(ECO_BUILD)/6_final.odb

METAL_ECO_INPUTS = $(METAL_ECO_DIR)/metal_eco.tcl $(ECO_DIR)/common.tcl $(ECO_DIR)/clock_wires.tcl \
                   $(FLOW_DIR)/electrical.tcl $(BACKEND_COMMON)

# ------------------------------------------------------------------------------
# Change, route, antennas and views
# ------------------------------------------------------------------------------
# $(call metal_eco_stages,REVISION,START,SDC) runs the change and its route in
# one session and the antenna rounds and views in a second one, as the
# functional ECO does.
define metal_eco_stages
	$(call run_stage,metal_eco_route,$(2) $(METAL_ECO_INPUTS),$(METAL_ECO_BUILD)/$(1)/metal_eco_routed.odb, \
	  $(FIXED_PATH) env FLOW_BUILD=$(METAL_ECO_BUILD)/$(1) SDC_FILE=$(3) METAL_ECO_START=$(2) \
	  STAGE_SCRIPT=$(METAL_ECO_DIR)/metal_eco.tcl $(OPENROAD) $(FLOW_DIR)/run_script.tcl)
	$(call run_stage,metal_eco_finish,$(METAL_ECO_BUILD)/$(1)/stamps/metal_eco_route \
	  $(METAL_ECO_DIR)/metal_eco_finish.tcl,$(METAL_ECO_BUILD)/$(1)/6_final.gds, \
	  $(FIXED_PATH) env FLOW_BUILD=$(METAL_ECO_BUILD)/$(1) SDC_FILE=$(3) \
	  STAGE_SCRIPT=$(METAL_ECO_DIR)/metal_eco_finish.tcl $(OPENROAD) $(FLOW_DIR)/run_script.tcl)
endef

.PHONY: metal-eco do-metal-eco-base do-metal-eco-eco
metal-eco: do-metal-eco-base do-metal-eco-eco
	@cat $(METAL_ECO_BUILD)/base/reports/eco_changes.rpt $(METAL_ECO_BUILD)/eco/reports/eco_changes.rpt

do-metal-eco-base: STAMPS    = $(METAL_ECO_BUILD)/base/stamps
do-metal-eco-base: FLOW_LOGS = $(METAL_ECO_BUILD)/base/logs
do-metal-eco-base: $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB)
	$(call metal_eco_stages,base,$(METAL_ECO_BASE_START),$(PROJECT_DIR)/constraints/flow.sdc)

do-metal-eco-eco: STAMPS    = $(METAL_ECO_BUILD)/eco/stamps
do-metal-eco-eco: FLOW_LOGS = $(METAL_ECO_BUILD)/eco/logs
do-metal-eco-eco: $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB)
	$(call metal_eco_stages,eco,$(METAL_ECO_ECO_START),$(ECO_SDC))
