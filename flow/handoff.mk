# ==============================================================================
# handoff.mk   Hand-off views of both revisions
# ==============================================================================
# The views are written from each revision's final files, which no rule here
# rebuilds. The base comes from build/flow (make final)
# and the ECO from build/eco (make eco), or from the folders that
# HANDOFF_BASE_SOURCE and HANDOFF_ECO_SOURCE name.

HANDOFF_BUILD       ?= $(PROJECT_DIR)/build/handoff
HANDOFF_LOGS         = $(HANDOFF_BUILD)/logs
HANDOFF_WORK         = $(HANDOFF_BUILD)/work
HANDOFF_THREADS     ?= 1
HANDOFF_BASE_SOURCE ?= $(PROJECT_DIR)/build/flow
HANDOFF_ECO_SOURCE  ?= $(PROJECT_DIR)/build/eco

HANDOFF_REVISIONS = base eco
HANDOFF_CORNERS   = slow typ fast
HANDOFF_MODES     = func shift

HANDOFF_SOURCE_base = $(HANDOFF_BASE_SOURCE)
HANDOFF_SOURCE_eco  = $(HANDOFF_ECO_SOURCE)

# The views are made for the 150 MHz grade of release 2.0; HANDOFF_GRADE = 137
# makes them for 137 MHz.
HANDOFF_GRADE ?= 150
HANDOFF_SUFFIX = $(if $(filter 150,$(HANDOFF_GRADE)),_150,)

HANDOFF_SDC_base_func  = $(PROJECT_DIR)/constraints/func$(HANDOFF_SUFFIX).sdc
HANDOFF_SDC_base_shift = $(PROJECT_DIR)/constraints/shift$(HANDOFF_SUFFIX).sdc
HANDOFF_SDC_eco_func   = $(PROJECT_DIR)/eco/constraints/func$(HANDOFF_SUFFIX).sdc
HANDOFF_SDC_eco_shift  = $(PROJECT_DIR)/constraints/shift$(HANDOFF_SUFFIX).sdc

# Timing models by mode. The func models keep the names of release 1.0, and
# the shift models carry the mode in file and library name.
HANDOFF_MODEL_func  = overlay_engine
HANDOFF_MODEL_shift = overlay_engine_shift

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Every corner reads the run-time copy of the SRAM's view with its
# capacitance limit in pF, as the flow does.
HANDOFF_LIBS_slow = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_LIB_COPIES)/$(SRAM_NAME)_slow_1p08V_125C.lib
HANDOFF_LIBS_typ  = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(SRAM_LIB_COPIES)/$(SRAM_NAME)_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(PLATFORM_VIEWS)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(SRAM_LIB_COPIES)/$(SRAM_NAME)_fast_1p32V_m55C.lib
HANDOFF_ALL_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(corner)))

# Capacitance scales that check_handoff expects, typical unscaled
HANDOFF_CAP_SCALE = typ 1.0 $(EXTRACTION_CAP_SCALE)

HANDOFF_SESSION = NUM_CORES=$(HANDOFF_THREADS) openroad -no_init -exit -threads $(HANDOFF_THREADS)
HANDOFF_SCRIPTS = $(FLOW_DIR)/stage.tcl $(FLOW_DIR)/handoff.mk

# $(call check_handoff,FOLDER)
check_handoff = HANDOFF_DIR=$(1) HANDOFF_LINK_LIBS="$(HANDOFF_LIBS_slow)" \
                HANDOFF_CAP_SCALE="$(HANDOFF_CAP_SCALE)" \
                sta -no_init -exit $(PROJECT_DIR)/scripts/check_handoff.tcl

# $(call handoff_log,LOG,COMMAND)
handoff_log = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

# ------------------------------------------------------------------------------
# Views of one revision
# ------------------------------------------------------------------------------
# $(call handoff_revision,REVISION)
define handoff_revision
HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF_BUILD)/$(1)/overlay_engine, .gds .v .lef \
                       $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
                       $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
                     $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                       $(HANDOFF_BUILD)/$(1)/$(HANDOFF_MODEL_$(mode))_$(corner).lib))

$(HANDOFF_BUILD)/$(1)/overlay_engine.gds: $(HANDOFF_SOURCE_$(1))/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/overlay_engine.v: $(HANDOFF_SOURCE_$(1))/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_BUILD)/$(1)/overlay_engine.lef: $(HANDOFF_SOURCE_$(1))/6_final.odb $(FLOW_DIR)/handoff_lef.tcl
	@mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call handoff_log,$(1)_lef,HANDOFF_DB=$$< HANDOFF_DIR=$$(@D) \
	  $(HANDOFF_SESSION) $(FLOW_DIR)/handoff_lef.tcl)

# One extraction, its capacitance unit scaled for each RC corner
$(HANDOFF_BUILD)/$(1)/overlay_engine_%.spef: $(HANDOFF_SOURCE_$(1))/6_final.spef $(FLOW_DIR)/electrical.tcl
	@mkdir -p $$(@D)
	tclsh $(FLOW_DIR)/electrical.tcl $$< $$* $$@

$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode)))

# The timing models read the mode's SDC without its driving cells.
$(HANDOFF_WORK)/$(1)/model_%.sdc: $(HANDOFF_BUILD)/$(1)/overlay_engine_%.sdc
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell ' $$< > $$@
	! grep -q 'set_driving_cell' $$@

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_liberty,$(1),$(mode),$(corner))))

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_VIEWS_$(1))
	$$(call check_handoff,$(HANDOFF_BUILD)/$(1)) | tee $(HANDOFF_LOGS)/$(1)_check.log; \
	  exit $$$${PIPESTATUS[0]}
endef

# $(call handoff_sdc,REVISION,MODE)
define handoff_sdc
$(HANDOFF_BUILD)/$(1)/overlay_engine_$(2).sdc: $(HANDOFF_SOURCE_$(1))/6_final.odb $(HANDOFF_SDC_$(1)_$(2)) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/$(1)/overlay_engine_$(corner).spef) \
    $(HANDOFF_ALL_LIBS) $(SDC_INPUTS) $(FLOW_DIR)/handoff_sdc.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_LOGS)
	$$(call handoff_log,$(1)_sdc_$(2),HANDOFF_DB=$$< HANDOFF_DIR=$$(@D) HANDOFF_SDC=$$@.part \
	  SDC_FILE=$(HANDOFF_SDC_$(1)_$(2)) \
	  HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(HANDOFF_LIBS_$(corner))})" \
	  $(HANDOFF_SESSION) $(FLOW_DIR)/handoff_sdc.tcl)
	mv $$@.part $$@

endef

# $(call handoff_liberty,REVISION,MODE,CORNER)
define handoff_liberty
$(HANDOFF_BUILD)/$(1)/$(HANDOFF_MODEL_$(2))_$(3).lib: $(HANDOFF_SOURCE_$(1))/6_final.odb \
    $(HANDOFF_WORK)/$(1)/model_$(2).sdc $(HANDOFF_BUILD)/$(1)/overlay_engine_$(3).spef $(HANDOFF_LIBS_$(3)) \
    $(FLOW_DIR)/handoff_views.tcl $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF_LOGS)
	rm -f $$@
	$$(call handoff_log,$(1)_lib_$(2)_$(3),HANDOFF_DB=$$< HANDOFF_DIR=$$(@D) HANDOFF_CORNER=$(3) \
	  HANDOFF_MODEL=$(HANDOFF_MODEL_$(2))_$(3) SDC_FILE=$(HANDOFF_WORK)/$(1)/model_$(2).sdc \
	  HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" $(HANDOFF_SESSION) $(FLOW_DIR)/handoff_views.tcl)
	test -s $$@

endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------
# Each revision's views are checked once written: every file present and not
# empty, each Liberty at its own corner and mode, each SPEF at its own scale,
# each SDC free of Tcl beyond SDC and every name in it found on the netlist.
# Run with make -j3 for three sessions at a time.
.PHONY: handoff
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# Each faulty copy of the base hand-off must fail the check with its own line.
HANDOFF_BAD_CASES = $(PROJECT_DIR)/tests/cases/handoff_bad

.PHONY: check-handoff-bad
check-handoff-bad: handoff-base
	@grep -v '^#' $(HANDOFF_BAD_CASES)/cases.txt | while read -r name view replacement expected; do \
	  folder=$(HANDOFF_WORK)/bad/$$name; \
	  rm -rf $$folder && mkdir -p $$folder || exit 1; \
	  ln -s $(HANDOFF_BUILD)/base/* $$folder/ && rm $$folder/$$view || exit 1; \
	  case $$replacement in \
	    missing) ;; \
	    empty)   : > $$folder/$$view ;; \
	    base/*)  ln -s $(HANDOFF_BUILD)/$$replacement $$folder/$$view ;; \
	    *.tcl)   $(call handoff_log,bad_$$name,HANDOFF_DB=$(HANDOFF_SOURCE_base)/6_final.odb \
	               HANDOFF_DIR=$(HANDOFF_BUILD)/base HANDOFF_OUT=$$folder/$$view \
	               SDC_FILE=$(HANDOFF_WORK)/base/model_func.sdc \
	               SHIFT_SDC_FILE=$(HANDOFF_WORK)/base/model_shift.sdc \
	               HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner) {$(HANDOFF_LIBS_$(corner))})" \
	               $(HANDOFF_SESSION) $(HANDOFF_BAD_CASES)/$$replacement) ;; \
	    *)       cp $(HANDOFF_BAD_CASES)/$$replacement $$folder/$$view ;; \
	  esac; \
	  if $(call check_handoff,$$folder) > $$folder.log 2>&1; then \
	    echo "$$name: the check passed"; exit 1; \
	  fi; \
	  grep -qF "HANDOFF FAIL  $$expected" $$folder.log || { echo "$$name: no line '$$expected'"; exit 1; }; \
	  echo "$$name: $$(grep -m1 -F "HANDOFF FAIL  $$expected" $$folder.log)"; \
	done
	@echo "check-handoff-bad: every faulty copy fails"
