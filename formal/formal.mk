# MUTANT PROOFS
# Each surviving mutant is proved equal to the design at the ports of the unit that masks it, and each
# proof is then run once on a broken case, which must end in a counterexample.
BUILD ?= build/kmc_engine
FORMAL = $(BUILD)/formal
FORMAL_JOBS = 2

# An undecided, timed-out or erroring run fails both checks.
define formal_pass
FORMAL_BUILD=$(abspath $(FORMAL)) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/$(1)/run formal/$(1).sby $(2) \
    > $(FORMAL)/$(1)/$(2).log 2>&1
grep -E 'summary: (Elapsed clock|successful)|DONE' $(FORMAL)/$(1)/$(2).log
grep -q 'summary: successful proof by k-induction' $(FORMAL)/$(1)/$(2).log
grep -q 'DONE (PASS, rc=0)' $(FORMAL)/$(1)/$(2).log
endef

define formal_fail
! FORMAL_BUILD=$(abspath $(FORMAL)) sby -f -j $(FORMAL_JOBS) --prefix $(FORMAL)/$(1)/run formal/$(1).sby $(2) \
    > $(FORMAL)/$(1)/$(2).log 2>&1
grep -E 'summary: (Elapsed clock|counterexample|  failed)|DONE' $(FORMAL)/$(1)/$(2).log
grep -q 'DONE (FAIL, rc=2)' $(FORMAL)/$(1)/$(2).log
test -s $(FORMAL)/$(1)/run_$(2)/engine_0/trace.vcd
endef

.PHONY: mutant-proofs
mutant-proofs:
	rm -rf $(FORMAL)
	mkdir -p $(FORMAL)/tracker $(FORMAL)/probe_front/fault

# MUTANT 8
# Bit 7 of the outstanding count of the read tracker is held at 0.
	sed -f formal/tracker_mutant.sed rtl/kmc_read_tracker.sv > $(FORMAL)/tracker/kmc_read_tracker_mutant.sv
	test $$(diff rtl/kmc_read_tracker.sv $(FORMAL)/tracker/kmc_read_tracker_mutant.sv | grep -c '^>') -eq 2

# MUTANT 96
# The lane 4 k-mer register of the extractor loads at every step. The planted fault inverts its valid bit there.
	sed -f formal/extractor_mutant.sed rtl/kmc_extractor.sv > $(FORMAL)/probe_front/kmc_extractor_mutant.sv
	test $$(diff rtl/kmc_extractor.sv $(FORMAL)/probe_front/kmc_extractor_mutant.sv | grep -c '^>') -eq 2
	sed -f formal/extractor_fault.sed rtl/kmc_extractor.sv > $(FORMAL)/probe_front/fault/kmc_extractor_mutant.sv
	test $$(diff rtl/kmc_extractor.sv $(FORMAL)/probe_front/fault/kmc_extractor_mutant.sv | grep -c '^>') -eq 2
	sed 's/\<kmc_probe_front\>/kmc_probe_front_mutant/; s/\<kmc_extractor\>/kmc_extractor_mutant/' \
	    formal/probe_front.sv > $(FORMAL)/probe_front/kmc_probe_front_mutant.sv
	test $$(diff formal/probe_front.sv $(FORMAL)/probe_front/kmc_probe_front_mutant.sv | grep -c '^>') -eq 2

# PROOFS
	$(call formal_pass,tracker,proof)
	$(call formal_pass,probe_front,proof)

# BROKEN CASES
	@echo "mutant-proofs: the tracker without the credit bound must fail"
	$(call formal_fail,tracker,unbounded)
	@echo "mutant-proofs: the probe front with the lane 4 valid bit inverted must fail"
	$(call formal_fail,probe_front,fault)
	@echo "mutant-proofs: PASS"
