# EQUIVALENCE AND SIMULATION CHECKS
# Every check runs on the design, which must pass, and then on a broken copy, which must fail with the
# fault that was put in.
CHECK_THREADS ?= 4
export CHECK_THREADS
CHECKS = $(BUILD)/checks
CELL_MODELS = $(CHECKS)/cells/cells.f
MACRO_MODELS = $(wildcard sim/*.v)
SIMULATE = tools/simulate.sh

.PHONY: checks equivalence xcheck scan-shift scan-shift-final checks-eco equivalence-eco xcheck-final
checks: equivalence xcheck scan-shift

$(CELL_MODELS): tools/cell_models.sh
	tools/cell_models.sh $(CHECKS)/cells

# EQUIVALENCE
# The broken copy has one inverter of the ring node turned into a buffer.
equivalence: $(BUILD)/place.v
	tools/eqcheck.sh $(BUILD)/place.v $(CHECKS)/eqcheck_place 0
	sed -E '0,/^ INVx1_ASAP7_75t_(L|R|SL) (\\u_ring_node\.)/s// BUFx2_ASAP7_75t_\1 \2/' \
	    $(BUILD)/place.v > $(CHECKS)/place_changed.v
	! cmp -s $(BUILD)/place.v $(CHECKS)/place_changed.v
	@echo "equivalence: the changed netlist must fail"
	tools/eqcheck.sh $(CHECKS)/place_changed.v $(CHECKS)/eqcheck_place_changed 1

# FOUR-STATE RESET CHECK
# The broken copy of the RTL lets the result queue's fill count come out of reset unknown.
XCHECK_CHANGED = $(CHECKS)/xcheck_changed/kmc_result.sv

xcheck: $(BUILD)/place.v $(CELL_MODELS)
	$(SIMULATE) kmc_xcheck_tb $(CHECKS)/xcheck_rtl.log +define+KMC_LANES=$(LANES) \
	    $(RTL_FILES) -f $(CELL_MODELS) $(MACRO_MODELS) tb/kmc_xcheck_tb.sv
	$(SIMULATE) kmc_xcheck_tb $(CHECKS)/xcheck_place.log +define+KMC_NETLIST -nospecify \
	    $(BUILD)/place.v -f $(CELL_MODELS) $(MACRO_MODELS) tb/kmc_xcheck_tb.sv
	mkdir -p $(dir $(XCHECK_CHANGED))
	sed "/^ *fill <= '0;/d" rtl/kmc_result.sv > $(XCHECK_CHANGED)
	! cmp -s rtl/kmc_result.sv $(XCHECK_CHANGED)
	@echo "xcheck: the changed RTL must fail"
	! $(SIMULATE) kmc_xcheck_tb $(CHECKS)/xcheck_changed.log +define+KMC_LANES=$(LANES) \
	    $(patsubst rtl/kmc_result.sv,$(XCHECK_CHANGED),$(RTL_FILES)) -f $(CELL_MODELS) $(MACRO_MODELS) \
	    tb/kmc_xcheck_tb.sv
	grep -q '^ERROR: .*xcheck: res_valid is [xX]' $(CHECKS)/xcheck_changed.log

# SCAN SHIFT
# The broken copy of the chain file has the last two flops of chain 0 swapped.
scan-shift: $(BUILD)/place.v $(BUILD)/scan_chains.txt $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan $(CHECKS)/scan_swapped
	python3 flow/scan_probes.py --chains $(SCAN_CHAINS) $(BUILD)/scan_chains.txt $(CHECKS)/scan/chains.svh
	$(SIMULATE) kmc_scan_tb $(CHECKS)/scan_shift.log -nospecify \
	    '+define+KMC_SCAN_CHAINS="$(abspath $(CHECKS))/scan/chains.svh"' \
	    $(BUILD)/place.v -f $(CELL_MODELS) $(MACRO_MODELS) tb/kmc_scan_tb.sv
	last=$$(awk '$$1 == 0 {last = $$2} END {print last}' $(BUILD)/scan_chains.txt); \
	awk -v last=$$last '$$1 == 0 && $$2 == last - 1 {held = $$3; next} \
	    $$1 == 0 && $$2 == last {print 0, last - 1, $$3, $$4; print 0, last, held, $$4; next} {print}' \
	    $(BUILD)/scan_chains.txt > $(CHECKS)/scan_swapped/scan_chains.txt
	! cmp -s $(BUILD)/scan_chains.txt $(CHECKS)/scan_swapped/scan_chains.txt
	@echo "scan-shift: the swapped chain file must fail"
	python3 flow/scan_probes.py --chains $(SCAN_CHAINS) $(CHECKS)/scan_swapped/scan_chains.txt \
	    $(CHECKS)/scan_swapped/chains.svh
	! $(SIMULATE) kmc_scan_tb $(CHECKS)/scan_swapped.log -nospecify \
	    '+define+KMC_SCAN_CHAINS="$(abspath $(CHECKS))/scan_swapped/chains.svh"' \
	    $(BUILD)/place.v -f $(CELL_MODELS) $(MACRO_MODELS) tb/kmc_scan_tb.sv
	grep -q '^ERROR: .*scan: chain 0 position [0-9]* holds' $(CHECKS)/scan_swapped.log

# The same shift on the routed netlist, with fill and taps taken out, since they have no model. The
# routed chains keep the stitched order (the chain trace of the routing stage checks that).
scan-shift-final: $(BUILD)/final.v $(BUILD)/scan_chains.txt $(CELL_MODELS)
	mkdir -p $(CHECKS)/scan_final
	python3 flow/strip_netlist.py --cell 'FILLER*' --cell 'TAPCELL*' $(BUILD)/final.v $(CHECKS)/scan_final/final.v
	python3 flow/scan_probes.py --chains $(SCAN_CHAINS) $(BUILD)/scan_chains.txt $(CHECKS)/scan_final/chains.svh
	$(SIMULATE) kmc_scan_tb $(CHECKS)/scan_shift_final.log -nospecify \
	    '+define+KMC_SCAN_CHAINS="$(abspath $(CHECKS))/scan_final/chains.svh"' \
	    $(CHECKS)/scan_final/final.v -f $(CELL_MODELS) $(MACRO_MODELS) tb/kmc_scan_tb.sv

# CAPTURE ECO (RELEASE 1.2)
# The ECO's routed netlist is proved equal to the patched RTL with only scan_en held, so that the clock
# gates' test enable is compared with scan_mode free. Release 1.1's routed netlist must fail that proof.
# The routed netlists lose fill and taps, which have no function.
ECO_CHECKS = $(ECO_BUILD)/checks

checks-eco: equivalence-eco xcheck-final
	$(MAKE) --no-print-directory scan-shift-final BUILD=$(ECO_BUILD)

$(ECO_CHECKS)/final.v: $(ECO_BUILD)/final.v
	mkdir -p $(ECO_CHECKS)
	python3 flow/strip_netlist.py --cell 'FILLER*' --cell 'TAPCELL*' $< $@

# The equivalence script takes the taps off itself.
$(ECO_CHECKS)/final_taps.v: $(ECO_BUILD)/final.v
	mkdir -p $(ECO_CHECKS)
	python3 flow/strip_netlist.py --cell 'FILLER*' $< $@

$(ECO_CHECKS)/release_final_taps.v: $(BUILD)/final.v
	mkdir -p $(ECO_CHECKS)
	python3 flow/strip_netlist.py --cell 'FILLER*' $< $@

equivalence-eco: $(ECO_CHECKS)/final_taps.v $(ECO_CHECKS)/release_final_taps.v $(ECO_BUILD)/synth.v
	BUILD=$(ECO_BUILD) EQCHECK_CONSTANTS='{scan_en: 0}' tools/eqcheck.sh $(ECO_CHECKS)/final_taps.v \
	    $(ECO_CHECKS)/eqcheck_final 0
	@echo "equivalence-eco: release 1.1's netlist must fail"
	BUILD=$(ECO_BUILD) EQCHECK_CONSTANTS='{scan_en: 0}' tools/eqcheck.sh $(ECO_CHECKS)/release_final_taps.v \
	    $(ECO_CHECKS)/eqcheck_release_final 1

# The four-state reset check on the ECO's routed netlist (release 1.1 ran it on the placed one).
xcheck-final: $(ECO_CHECKS)/final.v $(CELL_MODELS)
	$(SIMULATE) kmc_xcheck_tb $(ECO_CHECKS)/xcheck_final.log +define+KMC_NETLIST -nospecify \
	    $(ECO_CHECKS)/final.v -f $(CELL_MODELS) $(MACRO_MODELS) tb/kmc_xcheck_tb.sv
