# ==============================================================================
# rtl_equivalence.mk   Proof of rtl/ against release 1.3
# ==============================================================================

FORMAL_BUILD = $(PROJECT_DIR)/build/formal
RTL_EQUIV    = $(PROJECT_DIR)/formal/prove_rtl.sh

.PHONY: prove-rtl prove-rtl-bad

prove-rtl:
	mkdir -p $(FORMAL_BUILD)
	$(RTL_EQUIV) $(FORMAL_BUILD)/rtl $(PROJECT_DIR)/rtl 2>&1 | tee $(FORMAL_BUILD)/rtl.log; \
	  exit $${PIPESTATUS[0]}

# A copy of rtl/ with one result bit inverted under a rare condition must
# fail with a counterexample on res_tdata.
prove-rtl-bad:
	rm -rf $(FORMAL_BUILD)/bad
	mkdir -p $(FORMAL_BUILD)/bad
	cp -r $(PROJECT_DIR)/rtl $(FORMAL_BUILD)/bad/rtl
	patch -s -d $(FORMAL_BUILD)/bad -p1 < $(PROJECT_DIR)/tests/cases/rtl_equiv_bad/result_bit.patch
	! $(RTL_EQUIV) $(FORMAL_BUILD)/bad/proof $(FORMAL_BUILD)/bad/rtl > $(FORMAL_BUILD)/bad.log 2>&1 || \
	  { echo "prove-rtl-bad: the proof passed"; exit 1; }
	cat $(FORMAL_BUILD)/bad.log
	tail -n 1 $(FORMAL_BUILD)/bad.log | \
	  grep -Eq '^RTL-EQUIV FAIL: counterexample from [a-z0-9]+, res_tdata differs at step [0-9]+'
