# ==============================================================================
# backend.mk   Clock tree, routing and final views
# ==============================================================================
# Included after flow.mk, whose stage runner, stamps and settings it uses.

# ------------------------------------------------------------------------------
# Clock tree settings
# ------------------------------------------------------------------------------
# Leaves hold eight sinks at most, the kit's fanout limit, within 60 um. The
# trunk from the south pins to the center of the core and the branches are
# buffered every 200 um, which gave 0.6 ns less insertion delay than 100 um.
# Non-default rules are left off, because repair after the tree can stop on
# them (ODB-0445).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 -distance_between_buffers 200 \
                  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                  -root_buf sg13g2_buf_16 -apply_ndr none -repair_clock_nets
export CTS_BALANCE_BUFFER = sg13g2_buf_4

# Hold is repaired with margin at every corner. With 0.05 ns at global route
# the extracted layout still missed hold by 0.038 ns at the fast corner, on
# core_clk to cfg_clk paths that carry the 0.20 ns port offset.
export HOLD_SLACK_MARGIN = 0.12

# ------------------------------------------------------------------------------
# Routing settings
# ------------------------------------------------------------------------------
# Global route capacity kept free on each layer, Metal2 the most, because the
# pin access of the cells crowds it. With 0.65 on Metal2 and 0.5 on Metal3 the
# mouths of the SRAM channels at the central gap overflowed.
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15
export ANTENNA_ITERATIONS      = 5
export ANTENNA_RATIO_MARGIN    = 30
export DETAIL_ROUTE_ITERATIONS = 64

# Repair on the global route holds slew and capacitance 30% under their
# limits. On the second pass the estimate of the longest nets, those around
# the SRAM rows, was well under the extracted value: 0.12 pF against 0.23 pF
# on u_bank7.memory_address[3] (1.9 times) and 0.27 pF against 0.41 pF on
# u_bank5.read_data[44] (1.5 times), over all nets above 0.2 pF 1.14 times,
# and signoff scales the capacitance by 1.12 more at the slow corner. The
# repair after detailed route takes what is left.
export GROUTE_SLEW_MARGIN = 30
export GROUTE_CAP_MARGIN  = 30

# Setup is repaired at global route with 0.1 ns to spare: on the second pass a
# copy load of the mirror feeder read +0.012 ns there and -0.038 ns at signoff.
export GROUTE_SETUP_MARGIN = 0.1

# Repair after detailed route reads the extracted wires at the block's RC
# corners, the capacitance scaled by 1.12 at the slow corner and by 0.88 at
# the fast one, and keeps a small margin on each limit.
export EXTRACTION_CAP_SCALE     = slow 1.12 fast 0.88
export ROUTE_REPAIR_SLEW_MARGIN = 10
export ROUTE_REPAIR_CAP_MARGIN  = 10
export ROUTE_REPAIR_SETUP_MARGIN = 0.05
export ROUTE_REPAIR_HOLD_MARGIN  = 0.05

# A net whose driver is within this many percent of its slew or capacitance
# limit after the resizer's round, or after the antenna rounds, gets a strong
# driver (detail_route.tcl): on the third pass a pin that the flow read at
# 300.4 fF against 300 fF was left alone and failed signoff.
export ROUTE_STRONG_MARGIN = 5

# The first pass, on the first route's wires, gives a strong driver to every
# net within 15% of a capacitance limit. The antenna rounds that follow it
# reroute nets and add diodes, and in clone a of 0cfe933
# (runs/release_2_0.rst) they took read capture nets that had sat within 10%
# of the 300 fF limit over it: u_bank5.read_data[49] came to 316 fF at
# signoff. Later passes, each after its antenna rounds, take the nets within
# ROUTE_STRONG_MARGIN. Two such passes left six nets over or near a limit in
# that run, so four are allowed.
export ROUTE_STRONG_FIRST_CAP_MARGIN = 15
export ROUTE_STRONG_PASSES           = 4

# Plain fill only, because the kit's decap cells break rule M1.b.
export FILL_MASTERS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ------------------------------------------------------------------------------
# Final view settings
# ------------------------------------------------------------------------------
export KLAYOUT_TECH = $(PLATFORM_DIR)/sg13g2.lyt
export GDS_INPUTS   = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export PYTHON_EXE  ?= /opt/eda/bin/python3

# The platform names the SRAM's empty bit-cell views, which the merge skips.
export GDS_ALLOW_EMPTY

# Pictures and the congestion map are drawn without a display.
export QT_QPA_PLATFORM = offscreen

BACKEND_COMMON = $(STAGE_COMMON) $(FLOW_DIR)/backend.mk $(SDC_INPUTS)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
.PHONY: cts do-4_cts
cts: do-4_cts

do-4_cts: do-3_3_detail_place
	$(call run_stage,4_cts,$(STAMPS)/3_3_detail_place $(FLOW_DIR)/cts.tcl $(BACKEND_COMMON), \
	  $(FLOW_BUILD)/4_cts.odb,$(call openroad_stage,cts))

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
.PHONY: route do-5_1_global_route do-5_2_detail_route do-5_3_repair
route: do-5_2_detail_route

do-5_1_global_route: do-4_cts
	$(call run_stage,5_1_global_route,$(STAMPS)/4_cts $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/macro_diodes.tcl $(BACKEND_COMMON), \
	  $(FLOW_BUILD)/5_1_global_route.odb,$(call openroad_stage,global_route))

do-5_2_detail_route: do-5_1_global_route
	$(call run_stage,5_2_detail_route,$(STAMPS)/5_1_global_route $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/electrical.tcl $(FLOW_DIR)/macro_diodes.tcl $(BACKEND_COMMON), \
	  $(FLOW_BUILD)/5_2_detail_route.odb,$(call openroad_stage,detail_route))

# Design rules and timing repaired on the extracted wires, and the changed nets
# routed again.
do-5_3_repair: do-5_2_detail_route
	$(call run_stage,5_3_repair,$(STAMPS)/5_2_detail_route $(FLOW_DIR)/repair_route.tcl $(FLOW_DIR)/electrical.tcl $(BACKEND_COMMON), \
	  $(FLOW_BUILD)/5_3_repair.odb,$(call openroad_stage,repair_route))

# ------------------------------------------------------------------------------
# Fill and final views
# ------------------------------------------------------------------------------
.PHONY: final do-6_final
final: do-6_final

do-6_final: do-5_3_repair
	$(call run_stage,6_final,$(STAMPS)/5_3_repair $(FLOW_DIR)/finish.tcl $(BACKEND_COMMON), \
	  $(FLOW_BUILD)/6_final.gds,$(call openroad_stage,finish))

# ------------------------------------------------------------------------------
# Clock tree check
# ------------------------------------------------------------------------------
# Insertion delay and skew at every corner and mode, on the final layout, or on
# the placed tree with estimated wires while the final one is missing.
CLOCK_TREE_DB     ?= $(firstword $(wildcard $(FLOW_BUILD)/6_final.odb) $(FLOW_BUILD)/4_cts.odb)
CLOCK_TREE_LIMITS ?= 2.7 0.6
CLOCK_TREE_MODES   = $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc
CLOCK_TREE_TYP     = $(TYP_LIB_FILES) $(PLATFORM_VIEWS)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
CLOCK_TREE_CASES   = $(PROJECT_DIR)/tests/cases/clock_bad

# $(call check_clock_tree,DATABASE,LIMITS,MODE FILES,REPORT)
check_clock_tree = CLOCK_TREE_DB=$(1) CLOCK_TREE_LIMITS="$(2)" CLOCK_TREE_MODES="$(3)" \
                   TYP_LIB_FILES="$(CLOCK_TREE_TYP)" \
                   $(OPENROAD) $(PROJECT_DIR)/scripts/check_clock_tree.tcl > $(FLOW_BUILD)/reports/$(4) 2>&1

.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree:
	@mkdir -p $(FLOW_BUILD)/reports
	@$(call check_clock_tree,$(CLOCK_TREE_DB),$(CLOCK_TREE_LIMITS),$(CLOCK_TREE_MODES),clock_tree.rpt); \
	  status=$$?; sed -n '/^Clock tree/,$$p' $(FLOW_BUILD)/reports/clock_tree.rpt; exit $$status

# The tree must fail a skew limit below its own skew, a clock slew limit below
# its own slew, and a mode that leaves cfg_clk out.
check-clock-tree-bad:
	@mkdir -p $(FLOW_BUILD)/reports
	! $(call check_clock_tree,$(CLOCK_TREE_DB),$$(grep -v '^#' $(CLOCK_TREE_CASES)/tight_limits),$(CLOCK_TREE_MODES),clock_tree_tight.rpt)
	grep -q '^FAIL  skew' $(FLOW_BUILD)/reports/clock_tree_tight.rpt
	! $(call check_clock_tree,$(CLOCK_TREE_DB),$(CLOCK_TREE_LIMITS),$(CLOCK_TREE_CASES)/no_cfg_clk.sdc,clock_tree_no_cfg.rpt)
	grep -q '^FAIL  missing  no_cfg_clk' $(FLOW_BUILD)/reports/clock_tree_no_cfg.rpt
	! $(call check_clock_tree,$(CLOCK_TREE_DB),$(CLOCK_TREE_LIMITS),$(CLOCK_TREE_CASES)/clock_slew.sdc,clock_tree_slew.rpt)
	grep -q '^FAIL  slew     clock_slew' $(FLOW_BUILD)/reports/clock_tree_slew.rpt
	@echo "check-clock-tree-bad: a tight skew limit, a tight clock slew limit and a missing clock all fail"
