# SELF-TEST SEQUENCER PROOFS
# Each changed copy of kmc_mbist is made with sed from the RTL, and every sed line must change exactly
# one line of it. A proof passes only on a k-induction pass, and a failing case only on a base case
# counterexample, so an error or a time-out fails either.
BUILD ?= build/kmc_engine
MBIST_DIR = $(BUILD)/formal_mbist
MBIST_SECONDS ?= 300

define mbist_copy
	mkdir -p $(MBIST_DIR)/$(1)
	sed -f formal/mbist_$(2).sed rtl/kmc_mbist.sv > $(MBIST_DIR)/$(1)/kmc_mbist_mutant.sv
	test "$$(diff rtl/kmc_mbist.sv $(MBIST_DIR)/$(1)/kmc_mbist_mutant.sv | grep -c '^>')" = \
	    "$$(grep -c '^s' formal/mbist_$(2).sed)"
endef

define mbist_run
	MBIST_BUILD=$(abspath $(MBIST_DIR)) timeout $(MBIST_SECONDS) \
	    sby -f -d $(MBIST_DIR)/sby_$(1) formal/mbist.sby $(1) > $(MBIST_DIR)/$(1).log 2>&1; \
	    echo "exit $$?" >> $(MBIST_DIR)/$(1).log
	grep -E 'DONE|summary: +failed' $(MBIST_DIR)/$(1).log
endef

define mbist_prove
	$(call mbist_run,$(1))
	grep -q '^exit 0$$' $(MBIST_DIR)/$(1).log
	grep -q 'successful proof by k-induction' $(MBIST_DIR)/$(1).log
	@echo "mbist $(1): proved"
endef

define mbist_refute
	$(call mbist_run,$(1))
	grep -q '^exit 2$$' $(MBIST_DIR)/$(1).log
	grep -q 'returned FAIL for basecase' $(MBIST_DIR)/$(1).log
	test -s $(MBIST_DIR)/sby_$(1)/engine_0/trace.vcd
	@echo "mbist $(1): counterexample, as required"
endef

.PHONY: mbist-proofs mbist-copies

mbist-copies:
	$(call mbist_copy,proof13,13)
	$(call mbist_copy,proof91,91)
	$(call mbist_copy,fault13,13_fault)
	$(call mbist_copy,fault91,91_fault)

# Mutants 13 and 91 must be proved, and the planted faults must fail. The last two runs keep the
# reasons for the extra assumptions of mutant 13 on record: without them its proof must fail.
mbist-proofs: mbist-copies
	$(call mbist_prove,proof13)
	$(call mbist_prove,proof91)
	$(call mbist_refute,fault13)
	$(call mbist_refute,fault91)
	$(call mbist_refute,payload13)
	$(call mbist_refute,reset13)
