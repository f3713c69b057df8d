# ==============================================================================
# config.mk   Flow settings of overlay_engine
# ==============================================================================
# Read by OpenROAD-flow-scripts for synthesis and by flow.mk for the project's
# own stages, which take their settings from the environment.

OVERLAY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME     = overlay_engine
export DESIGN_NICKNAME = overlay_engine
export PLATFORM        = ihp-sg13g2

# Threads of every openroad stage. The detailed router's result depends on
# it, so it is fixed here and NUM_CORES only sets how many jobs run at once.
export FLOW_THREADS = 8

# ------------------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------------------
export VERILOG_FILES ?= $(sort $(wildcard $(OVERLAY_ROOT)/rtl/*.v))
export SDC_FILE       = $(OVERLAY_ROOT)/constraints/flow.sdc

SRAM_NAME      = RM_IHPSG13_1P_256x64_c2_bm_bist
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/$(PLATFORM)

# The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, a unit
# slip for the 0.064 pF at which its load tables end, and repair stops on it
# (RSZ-0169). The flow reads run-time copies with 0.064 pF, which flow.mk
# writes, and the SDC sets the same limit on those pins for signoff.
SRAM_LIB_COPIES = $(OVERLAY_ROOT)/build/flow/views
SRAM_SLOW_LIB   = $(SRAM_LIB_COPIES)/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_FAST_LIB   = $(SRAM_LIB_COPIES)/$(SRAM_NAME)_fast_1p32V_m55C.lib

export SRAM_MASTER      = $(SRAM_NAME)
export ADDITIONAL_LEFS  = $(PLATFORM_VIEWS)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS   = $(PLATFORM_VIEWS)/gds/$(SRAM_NAME).gds

# Repair works on the slow and the fast corner together, each with the SRAM's
# own view, because the stock flow repairs one corner only.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
# Mapped against the slow corner, where setup is signed off, and not the
# platform's typical one.
export LIB_FILES = $(SLOW_LIB_FILES)

# The SDC derives its periods in Tcl, which the platform's sed cannot read.
# The layout is built for the 150 MHz grade (6.667 ns).
export ABC_CLOCK_PERIOD_IN_PS = 6667

# The area script maps for delay despite its name. With the speed script the
# netlist had 4.7% more area and 38% more buffers, and global placement ended
# at -0.38 ns against -0.08 ns.
export ABC_AREA = 1

# One flat netlist, so that cell names follow the RTL's instance paths
# (u_bank3.u_sram) and signoff, which reads the layout flat, sees the same.
export SYNTH_HIERARCHICAL = 0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline at RTL freeze, 1.4:1 on the site grid (0.48 x 3.78 um), set from the
# measured area of the second pass (runs/second_pass.rst): 1,593,331 um2 of
# cells and SRAMs after the tree and repair, 57.2% of the plan's core of
# 1,973.76 x 1,409.94 um. 52% of the core asks 3,064,098 um2, or 2,071.2 x
# 1,479.4 um at 1.4:1; the height is rounded up to 392 rows. The plan's
# margins of 15.84 and 11.34 um between die and core are kept.
export DIE_AREA  = 0 0 2102.88 1504.44
export CORE_AREA = 15.84 11.34 2087.04 1493.10

export TIE_SEPARATION  = 0

export SRAM_CHANNEL_UM = 50.0
export SRAM_HALO_X_UM  = 4.8
export SRAM_HALO_Y_UM  = 5.0

# ABC leaves some 9,000 buffers, one for every four logic cells. They are
# removed before placement, and repair buffers from the placement instead.
export REMOVE_ABC_BUFFERS = 1

export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The kit's scan flip-flops, which scan_replace swaps in for the plain ones.
export SCAN_FLOP_CELLS = sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# About a third of the free core area is logic. At a density of 0.55 global
# placement ended at -0.24 ns after 7.5 min of routability passes, at 0.45 at
# +0.07 ns after 2.8 min, with the same congestion estimate.
export PLACE_DENSITY = 0.45

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
export SLEW_MARGIN        = 0
export CAP_MARGIN         = 0
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT    = 100

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# TopMetal2 belongs to the top level.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
