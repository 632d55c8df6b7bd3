# TESTBENCH
# The bench runs from the repository root once for each entry of the bench's plusargs in design.json,
# with the first clock's period appended as the sign-off does. A run passes when it exits 0, its last
# line apart from the simulator's own report is BENCH PASS, and no line says BENCH FAIL or reports an
# error. `bench` builds with poppy verilate (two states, Verilator's options), `bench-four-state` runs
# every entry in poppy sim (four states).
BUILD ?= build/kmc_engine
BENCH_DIR = $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_RUN_SECONDS ?= 120
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_TOP := $(shell $(BENCH_JSON) 'd["bench"]["top"]' 2>/dev/null)
BENCH_SOURCES := $(shell $(BENCH_JSON) '" ".join(d["files"] + d["bench"]["files"])' 2>/dev/null)
BENCH_PERIOD := $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]' 2>/dev/null)
BENCH_COUNT := $(shell $(BENCH_JSON) 'len(d["bench"]["plusargs"])' 2>/dev/null)
BENCH_MODELS = $(wildcard sim/*.v) -f $(BENCH_DIR)/cells/cells.f
BENCH_OPTIONS = --timescale 1ns/1ps

.PHONY: bench bench-four-state bench-list bench-runs bench-runs-four-state bench-broken bench-monitor bench-gates bench-gates-runs

bench-list:
	@test -n "$(BENCH_TOP)" -a -n "$(BENCH_COUNT)" || { echo "bench: no bench in design.json"; exit 1; }
	mkdir -p $(BENCH_DIR)/runs $(BENCH_DIR)/runs-four-state
	$(BENCH_JSON) '"\n".join(d["bench"]["plusargs"])' > $(BENCH_DIR)/plusargs.txt
	tools/cell_models.sh $(BENCH_DIR)/cells

# TWO STATES
bench: bench-list
	rm -rf $(BENCH_DIR)/obj $(BENCH_DIR)/runs/*
	poppy verilate --binary --timing $(BENCH_OPTIONS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	    --Mdir $(BENCH_DIR)/obj -o bench $(BENCH_SOURCES) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }
	$(MAKE) --no-print-directory -f tools/bench.mk -j $(BENCH_THREADS) bench-runs
	$(MAKE) --no-print-directory -f tools/bench.mk bench-broken
	@failed=$$(grep -L '^verdict: pass' $(BENCH_DIR)/runs/*.verdict | wc -l); \
	    echo "bench: $$(( $(BENCH_COUNT) - failed )) passed, $$failed failed"; test $$failed -eq 0

# The broken copy of the workload case has the fifth expected result changed, so the run must fail there.
BENCH_BROKEN = $(BENCH_DIR)/broken

bench-broken:
	rm -rf $(BENCH_BROKEN)
	mkdir -p $(BENCH_BROKEN)/tests/cases
	cp -r tests/cases/workload tests/cases/peak $(BENCH_BROKEN)/tests/cases/
	awk 'NR == 5 {$$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2)} {print}' \
	    tests/cases/workload/results.hex > $(BENCH_BROKEN)/tests/cases/workload/results.hex
	! cmp -s tests/cases/workload/results.hex $(BENCH_BROKEN)/tests/cases/workload/results.hex
	cd $(BENCH_BROKEN) && timeout $(BENCH_RUN_SECONDS) $(abspath $(BENCH_DIR))/obj/bench +test=workload +case=workload \
	    +period_ns=$(BENCH_PERIOD) > broken.log 2>&1 || true
	@echo "bench-broken: the changed case must fail"
	grep -q '^BENCH FAIL at .*result port: read 4 gave' $(BENCH_BROKEN)/broken.log
	test "$$(grep -v '^- ' $(BENCH_BROKEN)/broken.log | tail -n 1 | cut -c1-10)" = "BENCH FAIL"

bench-runs: $(addprefix $(BENCH_DIR)/runs/,$(addsuffix .verdict,$(shell seq 1 $(BENCH_COUNT))))

$(BENCH_DIR)/runs/%.verdict:
	$(call bench_run,$*,timeout $(BENCH_RUN_SECONDS) $(BENCH_DIR)/obj/bench,$(BENCH_DIR)/runs)

# PEAK MONITOR
# The workload entry again with tests/kmc_peak_monitor.sv bound into the RTL, which measures inside the
# engine what the bench bounds from its ports in the peak window. Not part of the sign-off's bench.
BENCH_MONITOR = $(BENCH_DIR)/monitor

bench-monitor: bench-list
	rm -rf $(BENCH_MONITOR)
	mkdir -p $(BENCH_MONITOR)
	poppy verilate --binary --timing $(BENCH_OPTIONS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	    --Mdir $(BENCH_MONITOR)/obj -o bench $(BENCH_SOURCES) $(BENCH_MODELS) tests/kmc_peak_monitor.sv \
	    > $(BENCH_MONITOR)/build.log 2>&1 || { tail -n 20 $(BENCH_MONITOR)/build.log; exit 1; }
	$(BENCH_MONITOR)/obj/bench $$(sed -n '1p' $(BENCH_DIR)/plusargs.txt) +period_ns=$(BENCH_PERIOD) \
	    > $(BENCH_MONITOR)/workload.log 2>&1
	grep -E '^(FIGURE peak|monitor|BENCH)' $(BENCH_MONITOR)/workload.log
	$(BENCH_MONITOR)/obj/bench +test=overflow +seed=6 +period_ns=$(BENCH_PERIOD) > $(BENCH_MONITOR)/overflow.log 2>&1
	grep -E '^(monitor|BENCH)' $(BENCH_MONITOR)/overflow.log
	grep -q '^BENCH PASS' $(BENCH_MONITOR)/workload.log
	grep -q '^BENCH PASS' $(BENCH_MONITOR)/overflow.log

# CLOCK GATING
# Every entry again with tb/kmc_gate_monitor.sv bound into the memory models and the gate cell,
# which checks the clock gating of kmc_engine interface, section Clock gating. The sign-off's bench may not
# reach inside the design, so this build is not part of it. Four copies of the RTL must each fail: a
# count memory's read enable held high at its pin, the self-test sequencer's gate enable held high or
# opened while reads are in the engine, and a count memory's write gate held open by its test enable.
BENCH_GATES = $(BENCH_DIR)/gates
BENCH_GATES_FAULTS = read_enable sequencer_gate sequencer_reads write_gate_test

bench-gates: bench-list
	rm -rf $(BENCH_GATES)
	mkdir -p $(BENCH_GATES)/runs $(BENCH_GATES)/rtl
	poppy verilate --binary --timing $(BENCH_OPTIONS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	    --Mdir $(BENCH_GATES)/obj -o bench +define+KMC_GATE_MONITOR $(BENCH_SOURCES) tb/kmc_gate_monitor.sv $(BENCH_MODELS) \
	    > $(BENCH_GATES)/build.log 2>&1 || { tail -n 20 $(BENCH_GATES)/build.log; exit 1; }
	$(MAKE) --no-print-directory -f tools/bench.mk -j $(BENCH_THREADS) bench-gates-runs
	@failed=$$(grep -L '^verdict: pass' $(BENCH_GATES)/runs/*.verdict | wc -l); \
	    echo "bench-gates: $$(( $(BENCH_COUNT) - failed )) passed, $$failed failed"; test $$failed -eq 0
	grep -h -m 1 '^clock gating: 22 memory ports and 26 clock gate cells monitored$$' $(BENCH_GATES)/runs/1.log
	sed "s/\.ren_in    (macro_ren)/.ren_in    (1'b1)/" rtl/kmc_sram_64x64.sv \
	    > $(BENCH_GATES)/rtl/read_enable.sv
	sed "s/\.enable      (rst || pending || bist_select_reg)/.enable      (rst || 1'b1 || bist_select_reg)/" \
	    rtl/kmc_mbist.sv > $(BENCH_GATES)/rtl/sequencer_gate.sv
	sed "s/\.enable      (rst || pending || bist_select_reg)/.enable      (rst || pending || bist_select_reg || !read_idle)/" \
	    rtl/kmc_mbist.sv > $(BENCH_GATES)/rtl/sequencer_reads.sv
	sed "/u_write_gate/,/gated_clk/s/\.test_enable (scan_en)/.test_enable (1'b1)/" rtl/kmc_sram_64x64.sv \
	    > $(BENCH_GATES)/rtl/write_gate_test.sv
	! cmp -s rtl/kmc_sram_64x64.sv $(BENCH_GATES)/rtl/read_enable.sv
	! cmp -s rtl/kmc_mbist.sv $(BENCH_GATES)/rtl/sequencer_gate.sv
	! cmp -s rtl/kmc_mbist.sv $(BENCH_GATES)/rtl/sequencer_reads.sv
	! cmp -s rtl/kmc_sram_64x64.sv $(BENCH_GATES)/rtl/write_gate_test.sv
	@echo "bench-gates: each changed copy of the RTL must fail"
	for fault in $(BENCH_GATES_FAULTS); do \
	    original=$$(case $$fault in sequencer_*) echo rtl/kmc_mbist.sv;; *) echo rtl/kmc_sram_64x64.sv;; esac); \
	    sources="$$(echo $(BENCH_SOURCES) | sed "s|$$original|$(BENCH_GATES)/rtl/$$fault.sv|")"; \
	    poppy verilate --binary --timing $(BENCH_OPTIONS) -j $(BENCH_THREADS) --top-module $(BENCH_TOP) \
	        --Mdir $(BENCH_GATES)/obj_$$fault -o bench +define+KMC_GATE_MONITOR $$sources tb/kmc_gate_monitor.sv $(BENCH_MODELS) \
	        > $(BENCH_GATES)/build_$$fault.log 2>&1 || { tail -n 20 $(BENCH_GATES)/build_$$fault.log; exit 1; }; \
	    timeout $(BENCH_RUN_SECONDS) $(BENCH_GATES)/obj_$$fault/bench +test=short +case=short +seed=5 \
	        +period_ns=$(BENCH_PERIOD) > $(BENCH_GATES)/$$fault.log 2>&1; \
	    grep -m 1 'BENCH FAIL.*clock gating: ' $(BENCH_GATES)/$$fault.log || exit 1; \
	done

bench-gates-runs: $(addprefix $(BENCH_GATES)/runs/,$(addsuffix .verdict,$(shell seq 1 $(BENCH_COUNT))))

$(BENCH_GATES)/runs/%.verdict:
	$(call bench_run,$*,timeout $(BENCH_RUN_SECONDS) $(BENCH_GATES)/obj/bench,$(BENCH_GATES)/runs)

# FOUR STATES
# Each run compiles the design again, so the runs go side by side with one simulation thread each.
bench-four-state: bench-list
	rm -rf $(BENCH_DIR)/runs-four-state/*
	$(MAKE) --no-print-directory -f tools/bench.mk -j $(BENCH_THREADS) bench-runs-four-state
	@failed=$$(grep -L '^verdict: pass' $(BENCH_DIR)/runs-four-state/*.verdict | wc -l); \
	    echo "bench-four-state: $$(( $(BENCH_COUNT) - failed )) passed, $$failed failed"; test $$failed -eq 0

bench-runs-four-state: $(addprefix $(BENCH_DIR)/runs-four-state/,$(addsuffix .verdict,$(shell seq 1 $(BENCH_COUNT))))

$(BENCH_DIR)/runs-four-state/%.verdict:
	$(call bench_run,$*,timeout $(BENCH_RUN_SECONDS) poppy sim --top $(BENCH_TOP) --seed 1 --threads 1 \
	    $(BENCH_OPTIONS) $(BENCH_SOURCES) $(BENCH_MODELS),$(BENCH_DIR)/runs-four-state)

# One run: the number, the simulator's command without plusargs, the folder of the log and verdict.
# Lines of the simulator's own report start with "- " and are left out of the last line.
define bench_run
	@args=$$(sed -n '$(1)p' $(BENCH_DIR)/plusargs.txt); \
	start=$$(date +%s.%N); \
	$(2) $$args +period_ns=$(BENCH_PERIOD) > $(3)/$(1).log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v '^- ' $(3)/$(1).log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && \
	    ! grep -qE 'BENCH FAIL|^%Error|^ERROR|Assertion failed' $(3)/$(1).log; then \
	    verdict=pass; else verdict=fail; fi; \
	printf 'verdict: %s\nplusargs: %s\nexit: %s\nseconds: %s\nlast: %s\n' \
	    $$verdict "$$args" $$status $$seconds "$$last" > $@; \
	printf 'bench %-4s %-36s %6.2f s  %s\n' $$verdict "$$args" $$seconds "$$last"
endef
