# ==============================================================================
# rtl_equivalence.mk   Proof of rtl/ against release 1.3
# ==============================================================================

FORMAL_BUILD = $(PROJECT_DIR)/build/formal
RTL_EQUIV    = $(PROJECT_DIR)/formal/prove_rtl.sh

.PHONY: prove-rtl prove-rtl-bad prove-rtl-input-empty-bad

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

# A copy of rtl/ with the allowed difference taken back (STATUS.INPUT_EMPTY
# held at 0 while an ROI is half written, as in release 1.3) must fail with a
# counterexample on csr_rdata: the proof's release copy carries the mend, so
# it sees the old behaviour as a difference.
prove-rtl-input-empty-bad:
	rm -rf $(FORMAL_BUILD)/input_empty_bad
	mkdir -p $(FORMAL_BUILD)/input_empty_bad
	cp -r $(PROJECT_DIR)/rtl $(FORMAL_BUILD)/input_empty_bad/rtl
	patch -s -R -d $(FORMAL_BUILD)/input_empty_bad -p1 < $(PROJECT_DIR)/formal/release_1_3_input_empty.patch
	! $(RTL_EQUIV) $(FORMAL_BUILD)/input_empty_bad/proof $(FORMAL_BUILD)/input_empty_bad/rtl \
	  > $(FORMAL_BUILD)/input_empty_bad.log 2>&1 || \
	  { echo "prove-rtl-input-empty-bad: the proof passed"; exit 1; }
	cat $(FORMAL_BUILD)/input_empty_bad.log
	tail -n 1 $(FORMAL_BUILD)/input_empty_bad.log | \
	  grep -Eq '^RTL-EQUIV FAIL: counterexample from [a-z0-9]+, csr_rdata differs at step [0-9]+'
