# EQUIVALENCE AND SIMULATION CHECKS
# Every check runs on the design, which must pass, and then on a broken copy, which must fail with the
# fault that was put in.
CHECK_THREADS ?= 4
export CHECK_THREADS
CHECKS = $(BUILD)/checks
CELL_MODELS = $(CHECKS)/cells/cells.f
MACRO_MODELS = $(wildcard sim/*.v)
SIMULATE = tools/simulate.sh

.PHONY: checks equivalence xcheck scan-shift scan-shift-final capture-check stuck-enables stuck-runs
.PHONY: checks-final equivalence-final xcheck-final
checks: equivalence xcheck scan-shift

$(CELL_MODELS): tools/cell_models.sh
	tools/cell_models.sh $(CHECKS)/cells

# EQUIVALENCE
# The broken copy has one inverter of the ring node turned into a buffer. It is compared from reset,
# because from a free start the search found no trace within its budget and gave no answer.
equivalence: $(BUILD)/place.v
	tools/eqcheck.sh $(BUILD)/place.v $(CHECKS)/eqcheck_place 0
	sed -E '0,/^ INVx1_ASAP7_75t_(L|R|SL) (\\u_ring_node\.)/s// BUFx2_ASAP7_75t_\1 \2/' \
	    $(BUILD)/place.v > $(CHECKS)/place_changed.v
	! cmp -s $(BUILD)/place.v $(CHECKS)/place_changed.v
	@echo "equivalence: the changed netlist must fail"
	EQCHECK_RESET='{rst_n: 0, ring_rst_n: 0, trst_n: 0}' \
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

# ROUTED NETLIST
# The routed netlist is proved equal to the RTL with only scan_en held, so that the clock gates' test
# enable is compared with scan_mode free. A copy whose gates take their test enable from scan_mode, as
# release 1.1's took it from scan_en or scan_mode, must fail that proof. The routed netlists lose fill
# and taps, which have no function; the equivalence script takes the taps off itself.
FINAL_CHECKS = $(CHECKS)/final
FINAL_NETLIST ?= $(BUILD)/final.v
GATES_SCAN_MODE_NETLIST = $(FINAL_CHECKS)/gates_scan_mode.v

checks-final: equivalence-final xcheck-final scan-shift-final

$(FINAL_CHECKS)/final.v: $(FINAL_NETLIST)
	mkdir -p $(FINAL_CHECKS)
	python3 flow/strip_netlist.py --cell 'FILLER*' --cell 'TAPCELL*' $< $@

$(FINAL_CHECKS)/final_taps.v: $(FINAL_NETLIST)
	mkdir -p $(FINAL_CHECKS)
	python3 flow/strip_netlist.py --cell 'FILLER*' $< $@

$(GATES_SCAN_MODE_NETLIST): $(FINAL_NETLIST) flow/gate_test_enable.py
	mkdir -p $(FINAL_CHECKS)
	python3 flow/gate_test_enable.py --net scan_mode $< $@
	! cmp -s $< $@

$(FINAL_CHECKS)/gates_scan_mode_taps.v: $(GATES_SCAN_MODE_NETLIST)
	python3 flow/strip_netlist.py --cell 'FILLER*' $< $@

# A functional ECO keeps the clock gate names of the netlist that it edits, and its own synthesis can
# number the same gates otherwise. EQCHECK_GATE_MAP (each synthesis name, then the edited netlist's name)
# gives both routed netlists the synthesis names before the proof, so that its hints pair every gate.
EQCHECK_GATE_MAP ?=
FINAL_PROVED = $(if $(EQCHECK_GATE_MAP),_named)

$(FINAL_CHECKS)/%_taps_named.v: $(FINAL_CHECKS)/%_taps.v $(EQCHECK_GATE_MAP) flow/eco_patch.py
	awk 'NF == 2 {print $$2, $$1}' $(EQCHECK_GATE_MAP) > $@.map
	python3 flow/eco_patch.py --rename-gates $< $@ $@.map

equivalence-final: $(FINAL_CHECKS)/final_taps$(FINAL_PROVED).v $(FINAL_CHECKS)/gates_scan_mode_taps$(FINAL_PROVED).v \
    $(BUILD)/synth.v
	EQCHECK_CONSTANTS='{scan_en: 0}' tools/eqcheck.sh $(FINAL_CHECKS)/final_taps$(FINAL_PROVED).v \
	    $(FINAL_CHECKS)/eqcheck_final 0
	@echo "equivalence-final: the netlist whose gates follow scan_mode must fail"
	EQCHECK_CONSTANTS='{scan_en: 0}' tools/eqcheck.sh $(FINAL_CHECKS)/gates_scan_mode_taps$(FINAL_PROVED).v \
	    $(FINAL_CHECKS)/eqcheck_gates_scan_mode 1

# The four-state reset check on the routed netlist (CI runs it on the placed one).
xcheck-final: $(FINAL_CHECKS)/final.v $(CELL_MODELS)
	$(SIMULATE) kmc_xcheck_tb $(FINAL_CHECKS)/xcheck_final.log +define+KMC_NETLIST -nospecify \
	    $(FINAL_CHECKS)/final.v -f $(CELL_MODELS) $(MACRO_MODELS) tb/kmc_xcheck_tb.sv

# CAPTURE AGAINST OPERATION
# The clock gates' test enable is scan_en alone, so one capture pulse must load every register as one
# cycle of operation does. The check runs on the routed netlist, which must pass, and on the copy whose
# gates take their test enable from scan_mode, as release 1.1's did, and stand open in capture,
# so it must fail. The bench is built with poppy verilate and runs in two states from a fixed random
# start, the same for both phases, and the memories, which are clocked through the shift, then hold the
# same words in both. Each run is also checked against its own trace of gate enables and flop inputs.
CAPTURE_CHAINS ?= $(BUILD)/scan_chains.txt
CAPTURE_LOADS ?= 16
CAPTURE_SEED ?= 1
CAPTURE_JOBS ?= 8
CAPTURE_SECONDS ?= 300
CAPTURE = $(CHECKS)/capture
CAPTURE_COMPILE = poppy verilate --binary --timing --timescale 1ns/1ps -j $(CAPTURE_JOBS) \
    --top-module kmc_capture_tb --x-initial unique --x-assign unique
CAPTURE_START = +verilator+rand+reset+2 +verilator+seed+$(CAPTURE_SEED)

# Patterns of a folder, one file a pulse. Arguments: folder, loads.
define capture_patterns
	python3 flow/capture_patterns.py --chains $(SCAN_CHAINS) --loads $(2) --seed $(CAPTURE_SEED) \
	    $(CAPTURE_CHAINS) $(1)/clk.txt
	python3 flow/capture_patterns.py --chains $(SCAN_CHAINS) --loads $(2) --seed $$(( $(CAPTURE_SEED) + 1 )) \
	    $(CAPTURE_CHAINS) $(1)/ring_clk.txt
endef

# A netlist stripped, probed and compiled. Arguments: folder, netlist, cell list, more sources.
define capture_build
	test -s $(2) || { echo "capture: no netlist $(2)"; exit 1; }
	mkdir -p $(1)
	python3 flow/strip_netlist.py --cell 'FILLER*' --cell 'TAPCELL*' $(2) $(1)/final.v
	python3 flow/capture_probes.py --chains $(SCAN_CHAINS) $(1)/final.v $(CAPTURE_CHAINS) $(1)/probes.svh \
	    $(1)/gates.txt
	$(CAPTURE_COMPILE) --Mdir $(1)/obj -o capture '+define+KMC_CAPTURE_PROBES="$(abspath $(1))/probes.svh"' \
	    $(4) $(1)/final.v -f $(3) $(MACRO_MODELS) tb/kmc_capture_tb.sv > $(1)/build.log 2>&1 \
	    || { tail -n 20 $(1)/build.log; exit 1; }
endef

# One run in the shell, with $$folder, $$pulse and $$name set. Arguments: patterns folder, more plusargs.
define capture_run
timeout $(CAPTURE_SECONDS) $$folder/obj/capture $(CAPTURE_START) +patterns=$(1)/$$pulse.txt +pulse=$$pulse \
    +unload=$$folder/$$name.txt $(2) > $$folder/$$name.log 2>&1 && grep -q '^capture: PASS$$' $$folder/$$name.log \
    || { echo "capture: run failed, see $$folder/$$name.log"; tail -n 5 $$folder/$$name.log; exit 1; }
endef

capture-check: $(CELL_MODELS) $(FINAL_NETLIST) $(GATES_SCAN_MODE_NETLIST)
	rm -rf $(CAPTURE)
	mkdir -p $(CAPTURE)
	$(call capture_patterns,$(CAPTURE),$(CAPTURE_LOADS))
	$(call capture_build,$(CAPTURE)/final,$(FINAL_NETLIST),$(CELL_MODELS))
	$(call capture_build,$(CAPTURE)/gates_scan_mode,$(GATES_SCAN_MODE_NETLIST),$(CELL_MODELS))
	for folder in $(CAPTURE)/final $(CAPTURE)/gates_scan_mode; do \
	    for pulse in clk ring_clk; do \
	        for phase in capture operation; do \
	            name=$${phase}_$$pulse; \
	            $(call capture_run,$(CAPTURE),+phase=$$phase +trace); \
	            python3 flow/capture_compare.py $$folder/gates.txt $(CAPTURE)/$$pulse.txt $$folder/$$name.txt || exit 1; \
	        done; \
	    done; \
	done
	for pulse in clk ring_clk; do \
	    python3 flow/capture_compare.py $(CAPTURE)/final/gates.txt $(CAPTURE)/$$pulse.txt \
	        $(CAPTURE)/final/capture_$$pulse.txt $(CAPTURE)/final/operation_$$pulse.txt \
	        | tee $(CAPTURE)/final/compare_$$pulse.log || exit 1; \
	done
	@echo "capture-check: the netlist whose gates follow scan_mode must fail"
	for pulse in clk ring_clk; do \
	    python3 flow/capture_compare.py $(CAPTURE)/gates_scan_mode/gates.txt $(CAPTURE)/$$pulse.txt \
	        $(CAPTURE)/gates_scan_mode/capture_$$pulse.txt $(CAPTURE)/gates_scan_mode/operation_$$pulse.txt \
	        > $(CAPTURE)/gates_scan_mode/compare_$$pulse.log; \
	    test $$? -eq 1 || exit 1; \
	    tail -n 1 $(CAPTURE)/gates_scan_mode/compare_$$pulse.log; \
	    grep -q "^capture_compare: FAIL, [0-9]* register bits of [0-9]* registers differ in [0-9]* of $(CAPTURE_LOADS) loads ($$pulse pulse)" \
	        $(CAPTURE)/gates_scan_mode/compare_$$pulse.log || exit 1; \
	done

# STUCK ENABLES
# Each register clock gate gets its ENA stuck at 0 and at 1 in turn, through a model of the gate cells
# that replaces the kit's in these runs (tb/kmc_icg_fault.sv). A fault is detected where an unload
# differs from the fault-free one, and each run stops at the first load that differs. A fault runs with
# the patterns of its own clock alone, because the other clock's pulse never reaches the gate and SE
# holds every gate open in shift. The 22 gates that clock only memories are left out. On the copy whose
# gates follow scan_mode no fault may be detected. Each report must agree with what the fault-free trace
# predicts for every fault, a fault-free run must agree with itself, the example fault must be detected
# and a gate name that matches no instance must fail its run.
# The random loads are followed by directed ones, made with Z3 from the routed netlist and the kit's
# Liberty functions for the faults that the random loads miss. The faults that no load can reach are
# listed in final/unreachable.txt with their reason. Every directed fault must be detected and no fault
# of that list, and the report of the copy whose gates follow scan_mode must fail that comparison.
STUCK_LOADS ?= 64
STUCK_EXAMPLE ?= u_ring_node.clockgate$$_1
STUCK_EXAMPLE_VALUE ?= 1
STUCK_EXAMPLE_PULSE ?= ring_clk
STUCK = $(CHECKS)/stuck
FAULT_CELL_MODELS = $(CHECKS)/cells_fault/cells.f
STUCK_LIBERTY = $(foreach vt,L R SL,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)) \
    $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

$(FAULT_CELL_MODELS): tools/cell_models.sh
	tools/cell_models.sh $(CHECKS)/cells_fault ICG

# A netlist stripped, probed and compiled with the faulty gate models, and its fault list. Arguments:
# folder, netlist.
define stuck_build
	$(call capture_build,$(1),$(2),$(FAULT_CELL_MODELS),+define+KMC_STUCK_FAULTS tb/kmc_icg_fault.sv)
	python3 flow/stuck_enables.py faults $(1)/gates.txt $(1)/faults.txt
endef

# The random loads traced on a built netlist, and the directed loads appended for the faults that they
# miss. Arguments: folder.
define stuck_directed
	folder=$(1); \
	for pulse in clk ring_clk; do \
	    name=random_$$pulse; \
	    $(call capture_run,$(STUCK)/random,+phase=capture +trace); \
	    python3 flow/capture_compare.py $$folder/gates.txt $(STUCK)/random/$$pulse.txt $$folder/$$name.txt || exit 1; \
	done
	python3 flow/capture_directed.py loads $(1)/final.v $(1)/gates.txt $(1)/faults.txt \
	    --liberty $(STUCK_LIBERTY) --bench tb/kmc_capture_tb.sv --seed $(CAPTURE_SEED) \
	    --clk-patterns $(STUCK)/random/clk.txt --ring-patterns $(STUCK)/random/ring_clk.txt \
	    --clk-free $(1)/random_clk.txt --ring-free $(1)/random_ring_clk.txt \
	    --clk-output $(STUCK)/clk.txt --ring-output $(STUCK)/ring_clk.txt \
	    --table $(1)/directed.csv --unreachable $(1)/unreachable.txt
endef

# The fault-free runs and every faulty run of one built netlist. Arguments: folder, label.
define stuck_netlist
	folder=$(1); \
	for pulse in clk ring_clk; do \
	    name=free_$$pulse; \
	    $(call capture_run,$(STUCK),+phase=capture +trace); \
	    python3 flow/capture_compare.py $$folder/gates.txt $(STUCK)/$$pulse.txt $$folder/$$name.txt || exit 1; \
	    name=again_$$pulse; \
	    $(call capture_run,$(STUCK),+phase=capture); \
	    python3 flow/capture_compare.py $$folder/gates.txt $(STUCK)/$$pulse.txt $$folder/free_$$pulse.txt \
	        $$folder/$$name.txt || exit 1; \
	done
	mkdir -p $(1)/runs
	$(MAKE) --no-print-directory -j $(CAPTURE_JOBS) stuck-runs STUCK_FOLDER=$(1)
	python3 flow/stuck_enables.py report $(1)/gates.txt $(1)/faults.txt $(1)/runs --label "$(2)" \
	    --clk-patterns $(STUCK)/clk.txt --ring-patterns $(STUCK)/ring_clk.txt \
	    --clk-free $(1)/free_clk.txt --ring-free $(1)/free_ring_clk.txt \
	    --table $(1)/stuck_enables.csv --summary $(1)/summary.txt
endef

stuck-enables: $(FAULT_CELL_MODELS) $(FINAL_NETLIST) $(GATES_SCAN_MODE_NETLIST)
	rm -rf $(STUCK)
	mkdir -p $(STUCK)/random
	$(call capture_patterns,$(STUCK)/random,$(STUCK_LOADS))
	$(call stuck_build,$(STUCK)/final,$(FINAL_NETLIST))
	$(call stuck_directed,$(STUCK)/final)
	$(call stuck_netlist,$(STUCK)/final,final netlist)
	$(call stuck_build,$(STUCK)/gates_scan_mode,$(GATES_SCAN_MODE_NETLIST))
	$(call stuck_netlist,$(STUCK)/gates_scan_mode,gates on scan_mode)
	grep -q '^stuck_enables: final netlist: [0-9]* faults on [0-9]* register gates, [1-9][0-9]* detected' \
	    $(STUCK)/final/summary.txt
	grep -q '^stuck_enables: gates on scan_mode: [1-9][0-9]* faults on [0-9]* register gates, 0 detected' \
	    $(STUCK)/gates_scan_mode/summary.txt
	python3 flow/capture_directed.py check $(STUCK)/final/directed.csv $(STUCK)/final/stuck_enables.csv
	@echo "stuck-enables: the directed faults must be missed on the copy whose gates follow scan_mode"
	! python3 flow/capture_directed.py check $(STUCK)/final/directed.csv $(STUCK)/gates_scan_mode/stuck_enables.csv \
	    > $(STUCK)/gates_scan_mode/directed.log 2>&1
	grep -q '^capture_directed: ERROR fault .*: aimed at load [0-9]*, detected no' $(STUCK)/gates_scan_mode/directed.log
	@echo "stuck-enables: the example fault must be detected also in a run that does not stop at its difference"
	folder=$(STUCK)/final; pulse=$(STUCK_EXAMPLE_PULSE); name=example; \
	$(call capture_run,$(STUCK),+phase=capture '+stuck_gate=$(STUCK_EXAMPLE)' +stuck_value=$(STUCK_EXAMPLE_VALUE)); \
	python3 flow/capture_compare.py --show 3 $$folder/gates.txt $(STUCK)/$$pulse.txt $$folder/free_$$pulse.txt \
	    $$folder/$$name.txt > $$folder/example.log; \
	test $$? -eq 1 || exit 1
	grep '^capture_compare: FAIL' $(STUCK)/final/example.log
	@echo "stuck-enables: a gate name that matches no instance must fail its run"
	folder=$(STUCK)/final; pulse=clk; name=unmatched; \
	! timeout $(CAPTURE_SECONDS) $$folder/obj/capture $(CAPTURE_START) +patterns=$(STUCK)/$$pulse.txt +pulse=$$pulse \
	    +phase=capture +stuck_gate=no_such_gate +stuck_value=0 +unload=$$folder/$$name.txt > $$folder/$$name.log 2>&1
	grep -q '^.*capture: 0 clock gates match +stuck_gate=no_such_gate' $(STUCK)/final/unmatched.log

# A quick trial of the directed loads: the routed netlist's faults that the random loads miss, alone.
.PHONY: stuck-directed
stuck-directed: $(FAULT_CELL_MODELS) $(FINAL_NETLIST)
	rm -rf $(STUCK)
	mkdir -p $(STUCK)/random
	$(call capture_patterns,$(STUCK)/random,$(STUCK_LOADS))
	$(call stuck_build,$(STUCK)/final,$(FINAL_NETLIST))
	$(call stuck_directed,$(STUCK)/final)
	python3 flow/stuck_enables.py faults --only $(STUCK)/final/directed.csv $(STUCK)/final/gates.txt \
	    $(STUCK)/final/faults.txt
	$(call stuck_netlist,$(STUCK)/final,directed trial)
	python3 flow/capture_directed.py check $(STUCK)/final/directed.csv $(STUCK)/final/stuck_enables.csv

# One fault of the list in STUCK_FOLDER/faults.txt, run and compared with the fault-free unloads. The
# faulty unloads are removed once compared.
ifdef STUCK_FOLDER
STUCK_FAULTS := $(shell grep -c '^[0-9]' $(STUCK_FOLDER)/faults.txt)
stuck-runs: $(foreach fault,$(shell seq 1 $(STUCK_FAULTS)),$(STUCK_FOLDER)/runs/$(fault).done)

$(STUCK_FOLDER)/runs/%.done:
	@folder=$(STUCK_FOLDER); name=runs/$*; \
	read -r number gate value pulse < <(awk -v fault=$* '$$1 == fault' $$folder/faults.txt); \
	test "$$number" = "$*" || { echo "stuck: no fault $* in $$folder/faults.txt"; exit 1; }; \
	$(call capture_run,$(STUCK),+phase=capture +reference=$$folder/free_$$pulse.txt "+stuck_gate=$$gate" +stuck_value=$$value); \
	python3 flow/capture_compare.py --show 1 $$folder/gates.txt $(STUCK)/$$pulse.txt $$folder/free_$$pulse.txt \
	    $$folder/$$name.txt > $$folder/$$name.compare; \
	test $$? -le 1 || { cat $$folder/$$name.compare; exit 1; }; \
	rm $$folder/$$name.txt; \
	touch $@
endif
