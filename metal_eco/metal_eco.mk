# ==============================================================================
# metal_eco.mk   DROPS saturation by metal ECO on both revisions (release 1.3)
# ==============================================================================
# Included after backend.mk and eco.mk, whose stage runner and settings it
# uses. Each revision's layout is taken as it stands, so that these targets
# never start the flow or an ECO before them.
#
# Per revision, make
#   1. holds the start to the committed fingerprint of its release 1.2 layout
#      (design review, G3),
#   2. runs the change and its route, then the antenna check and the views,
#      each in an openroad session of its own,
#   3. fingerprints the result and holds it to the same 1.2 fingerprint with
#      only METAL_ECO_LAYERS allowed to differ (G4), and
#   4. counts the nets whose wires changed, layer by layer, from the two
#      fingerprint listings (G5).

METAL_ECO_DIR        := $(PROJECT_DIR)/metal_eco
METAL_ECO_BUILD      ?= $(PROJECT_DIR)/build/metal_eco
METAL_ECO_BASE_START ?= $(PROJECT_DIR)/build/flow/6_final.odb
METAL_ECO_ECO_START  ?= $(ECO_BUILD)/6_final.odb

# The stage's settings. The thread count is pinned, since the detailed
# router's result follows it, and this file is one of the stage's inputs.
METAL_ECO_THREADS    := 4
METAL_ECO_TOP_LAYER  := Metal4
METAL_ECO_MAX_SLEW   := 0.5
METAL_ECO_BUFFER_DISTANCE := 300
METAL_ECO_LAYERS     := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4

METAL_ECO_INPUTS = $(METAL_ECO_DIR)/metal_eco.tcl $(METAL_ECO_DIR)/metal_eco.mk $(ECO_DIR)/common.tcl \
                   $(ECO_DIR)/clock_wires.tcl $(FLOW_DIR)/electrical.tcl $(BACKEND_COMMON) \
                   $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
METAL_ECO_ENV    = NUM_CORES=$(METAL_ECO_THREADS) METAL_ECO_TOP_LAYER=$(METAL_ECO_TOP_LAYER) \
                   METAL_ECO_MAX_SLEW=$(METAL_ECO_MAX_SLEW) METAL_ECO_BUFFER_DISTANCE=$(METAL_ECO_BUFFER_DISTANCE)

# ------------------------------------------------------------------------------
# Change, route, antennas and views
# ------------------------------------------------------------------------------
# $(call metal_eco_stages,REVISION,START,SDC,FINGERPRINT) runs the change and
# its route in one session and the antenna check and views in a second one.
define metal_eco_stages
	$(MAKE) --no-print-directory check-fingerprint FINGERPRINT_DB=$(2) \
	  FINGERPRINT_DIR=$(METAL_ECO_BUILD)/$(1)/fingerprint_start FINGERPRINT_REFERENCE=$(4)
	$(call run_stage,metal_eco_route,$(2) $(3) $(METAL_ECO_INPUTS),$(METAL_ECO_BUILD)/$(1)/metal_eco_routed.odb, \
	  $(FIXED_PATH) env FLOW_BUILD=$(METAL_ECO_BUILD)/$(1) SDC_FILE=$(3) METAL_ECO_START=$(2) $(METAL_ECO_ENV) \
	  STAGE_SCRIPT=$(METAL_ECO_DIR)/metal_eco.tcl $(OPENROAD) $(FLOW_DIR)/run_script.tcl)
	$(call run_stage,metal_eco_finish,$(METAL_ECO_BUILD)/$(1)/stamps/metal_eco_route \
	  $(METAL_ECO_DIR)/metal_eco_finish.tcl,$(METAL_ECO_BUILD)/$(1)/6_final.gds, \
	  $(FIXED_PATH) env FLOW_BUILD=$(METAL_ECO_BUILD)/$(1) SDC_FILE=$(3) $(METAL_ECO_ENV) \
	  STAGE_SCRIPT=$(METAL_ECO_DIR)/metal_eco_finish.tcl $(OPENROAD) $(FLOW_DIR)/run_script.tcl)
	$(MAKE) --no-print-directory check-fingerprint FINGERPRINT_DB=$(METAL_ECO_BUILD)/$(1)/6_final.odb \
	  FINGERPRINT_DIR=$(METAL_ECO_BUILD)/$(1)/fingerprint FINGERPRINT_REFERENCE=$(4) \
	  FINGERPRINT_LAYERS=$(METAL_ECO_LAYERS)
	python3 $(METAL_ECO_DIR)/metal_changes.py $(METAL_ECO_BUILD)/$(1)/fingerprint_start/listing \
	  $(METAL_ECO_BUILD)/$(1)/fingerprint/listing $(METAL_ECO_BUILD)/$(1)/reports/pin_changes.txt \
	  --layers $(METAL_ECO_LAYERS) > $(METAL_ECO_BUILD)/$(1)/reports/wire_changes.rpt; \
	  status=$$?; cat $(METAL_ECO_BUILD)/$(1)/reports/wire_changes.rpt; exit $$status
endef

.PHONY: metal-eco do-metal-eco-base do-metal-eco-eco
metal-eco: do-metal-eco-base do-metal-eco-eco
	@cat $(METAL_ECO_BUILD)/base/reports/eco_changes.rpt $(METAL_ECO_BUILD)/eco/reports/eco_changes.rpt

do-metal-eco-base: STAMPS    = $(METAL_ECO_BUILD)/base/stamps
do-metal-eco-base: FLOW_LOGS = $(METAL_ECO_BUILD)/base/logs
do-metal-eco-base: $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB)
	$(call metal_eco_stages,base,$(METAL_ECO_BASE_START),$(PROJECT_DIR)/constraints/flow.sdc,$(PROJECT_DIR)/runs/fingerprints/base_1_2.txt)

do-metal-eco-eco: STAMPS    = $(METAL_ECO_BUILD)/eco/stamps
do-metal-eco-eco: FLOW_LOGS = $(METAL_ECO_BUILD)/eco/logs
do-metal-eco-eco: $(SRAM_SLOW_LIB) $(SRAM_FAST_LIB)
	$(call metal_eco_stages,eco,$(METAL_ECO_ECO_START),$(ECO_SDC),$(PROJECT_DIR)/runs/fingerprints/eco_1_2.txt)

# The layers that the change may redraw, for scripts/signoff_all.sh
.PHONY: metal-eco-layers
metal-eco-layers:
	@echo $(METAL_ECO_LAYERS)

# The report must pass on a change drawn on Metal2 and Metal3 alone, with the
# net that the router redrew on its own named apart, and fail on a net
# redrawn on Metal5 and on a moved instance.
METAL_CHANGES_BAD = $(CHECK_BUILD)/metal_changes_bad

.PHONY: check-metal-changes-bad
check-metal-changes-bad:
	rm -rf $(METAL_CHANGES_BAD)
	for case in good metal5 moved; do \
	  python3 tests/cases/metal_changes/make_case.py $$case $(METAL_CHANGES_BAD)/$$case || exit 1; \
	done
	python3 metal_eco/metal_changes.py $(METAL_CHANGES_BAD)/good/start $(METAL_CHANGES_BAD)/good/result \
	  $(METAL_CHANGES_BAD)/good/pin_changes.txt --layers $(METAL_ECO_LAYERS) > $(METAL_CHANGES_BAD)/good.rpt
	grep '^  redrawn by the router alone: 1 n3$$' $(METAL_CHANGES_BAD)/good.rpt
	grep '^layers changed: Metal2, Via2, Metal3$$' $(METAL_CHANGES_BAD)/good.rpt
	! python3 metal_eco/metal_changes.py $(METAL_CHANGES_BAD)/metal5/start $(METAL_CHANGES_BAD)/metal5/result \
	  $(METAL_CHANGES_BAD)/metal5/pin_changes.txt --layers $(METAL_ECO_LAYERS) > $(METAL_CHANGES_BAD)/metal5.rpt
	grep '^FAIL  1 nets changed on Metal5 (signal), outside --layers: n2$$' $(METAL_CHANGES_BAD)/metal5.rpt
	! python3 metal_eco/metal_changes.py $(METAL_CHANGES_BAD)/moved/start $(METAL_CHANGES_BAD)/moved/result \
	  $(METAL_CHANGES_BAD)/moved/pin_changes.txt --layers $(METAL_ECO_LAYERS) > $(METAL_CHANGES_BAD)/moved.rpt
	grep '^FAIL  instances differ' $(METAL_CHANGES_BAD)/moved.rpt
	@echo "check-metal-changes-bad: the Metal5 net and the moved instance fail, the good change passes"
