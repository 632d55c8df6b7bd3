# MEMORY GATES STUCK AT 0
# The self-test runs on the routed netlist once without a fault and once for each of the 22 memory
# gates with its ENA held at 0 (tb/kmc_icg_fault.sv), and each run must read exactly the memory behind
# its gate as failed. The gates and their memories are read from the netlist's instance names. The
# faulty runs go in two states from a random start, because in four states a memory that is never
# clocked reads unknown and its pass bit comes out unknown rather than low. The fault-free run also
# goes in four states. A run whose expectation is the fault-free one while a gate is stuck must fail,
# and so must a gate name that matches no instance, the report of two runs swapped and the list of a
# netlist that lacks a gate.
BUILD ?= build/kmc_engine
FINAL_NETLIST ?= $(BUILD)/final.v
MEMORY_GATES = $(BUILD)/checks/memory_gates
MEMORY_GATES_JOBS ?= 4
MEMORY_GATES_SEED ?= 1
MEMORY_GATES_SECONDS ?= 300
ifndef MEMORY_GATES_PERIOD
MEMORY_GATES_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
endif
MEMORY_GATES_SOURCES = $(wildcard sim/*.v) tb/kmc_tb_pkg.sv tb/kmc_test_port_tb.sv
MEMORY_GATES_COMPILE = poppy verilate --binary --timing --timescale 1ns/1ps -j $(MEMORY_GATES_JOBS) \
    --top-module kmc_test_port_tb --x-initial unique --x-assign unique
MEMORY_GATES_START = +verilator+rand+reset+2 +verilator+seed+$(MEMORY_GATES_SEED) +period_ns=$(MEMORY_GATES_PERIOD)

.PHONY: memory-gates memory-gates-runs

memory-gates: $(FINAL_NETLIST)
	test -s $(FINAL_NETLIST) || { echo "memory-gates: no netlist $(FINAL_NETLIST)"; exit 1; }
	test -n "$(MEMORY_GATES_PERIOD)" || { echo "memory-gates: no clock period in design.json"; exit 1; }
	rm -rf $(MEMORY_GATES)
	mkdir -p $(MEMORY_GATES)/runs
	tools/cell_models.sh $(MEMORY_GATES)/cells
	tools/cell_models.sh $(MEMORY_GATES)/cells_fault ICG
	python3 flow/strip_netlist.py --cell 'FILLER*' --cell 'TAPCELL*' $(FINAL_NETLIST) $(MEMORY_GATES)/final.v
	python3 flow/memory_gates.py list $(MEMORY_GATES)/final.v $(MEMORY_GATES)/gates.txt

	@echo "memory-gates: a netlist whose first write gate is renamed must fail the list"
	sed '0,/\.u_write_gate\.u_icg /s//.u_write_gate.u_spare /' $(MEMORY_GATES)/final.v > $(MEMORY_GATES)/renamed.v
	! cmp -s $(MEMORY_GATES)/final.v $(MEMORY_GATES)/renamed.v
	! python3 flow/memory_gates.py list $(MEMORY_GATES)/renamed.v $(MEMORY_GATES)/renamed.txt \
	    > $(MEMORY_GATES)/renamed.log
	cat $(MEMORY_GATES)/renamed.log
	grep -q '^memory_gates: 21 memory gates, expected 22$$' $(MEMORY_GATES)/renamed.log
	rm $(MEMORY_GATES)/renamed.v

# FOUR STATES, NO FAULT
	CHECK_THREADS=$(MEMORY_GATES_JOBS) SIMULATION_BUDGET=$(MEMORY_GATES_SECONDS) tools/simulate.sh \
	    kmc_test_port_tb $(MEMORY_GATES)/four_state.log -nospecify +period_ns=$(MEMORY_GATES_PERIOD) \
	    $(MEMORY_GATES)/final.v -f $(MEMORY_GATES)/cells/cells.f $(MEMORY_GATES_SOURCES)
	grep -q '^test_port: PASS$$' $(MEMORY_GATES)/four_state.log

# TWO STATES, FAULT MODELS
	$(MEMORY_GATES_COMPILE) --Mdir $(MEMORY_GATES)/obj -o test_port +define+KMC_STUCK_FAULTS tb/kmc_icg_fault.sv \
	    $(MEMORY_GATES)/final.v -f $(MEMORY_GATES)/cells_fault/cells.f $(MEMORY_GATES_SOURCES) \
	    > $(MEMORY_GATES)/build.log 2>&1 || { tail -n 20 $(MEMORY_GATES)/build.log; exit 1; }
	$(MAKE) --no-print-directory -f tools/memory_gates.mk -j $(MEMORY_GATES_JOBS) memory-gates-runs \
	    MEMORY_GATES_LIST=$(MEMORY_GATES)/gates.txt
	python3 flow/memory_gates.py report $(MEMORY_GATES)/gates.txt $(MEMORY_GATES)/runs \
	    --table $(MEMORY_GATES)/memory_gates.csv --summary $(MEMORY_GATES)/summary.txt

	@echo "memory-gates: the report of runs 1 and 2 swapped must fail"
	rm -rf $(MEMORY_GATES)/swapped
	cp -r $(MEMORY_GATES)/runs $(MEMORY_GATES)/swapped
	cp $(MEMORY_GATES)/runs/1.log $(MEMORY_GATES)/swapped/2.log
	cp $(MEMORY_GATES)/runs/2.log $(MEMORY_GATES)/swapped/1.log
	! python3 flow/memory_gates.py report $(MEMORY_GATES)/gates.txt $(MEMORY_GATES)/swapped \
	    --table $(MEMORY_GATES)/swapped/memory_gates.csv --summary $(MEMORY_GATES)/swapped/summary.txt > /dev/null
	tail -n 1 $(MEMORY_GATES)/swapped/summary.txt
	grep -q '^memory_gates: 23 runs .*, 21 agree, 2 disagree$$' $(MEMORY_GATES)/swapped/summary.txt

	@echo "memory-gates: gate 1 stuck at 0 with the fault-free expectation must fail"
	memory=$$(awk '$$1 == 1 {print $$2}' $(MEMORY_GATES)/gates.txt); \
	gate=$$(awk '$$1 == 1 {print $$7}' $(MEMORY_GATES)/gates.txt); \
	timeout $(MEMORY_GATES_SECONDS) $(MEMORY_GATES)/obj/test_port $(MEMORY_GATES_START) "+stuck_gate=$$gate" \
	    +stuck_value=0 +expect_fail=0 > $(MEMORY_GATES)/wrong_expectation.log 2>&1; \
	test $$? -eq 0 || exit 1; \
	grep "^ERROR: test_port: memory $$memory reads fail, expected pass" $(MEMORY_GATES)/wrong_expectation.log
	grep -q '^test_port: FAIL$$' $(MEMORY_GATES)/wrong_expectation.log
	test $$(grep -c '^ERROR: ' $(MEMORY_GATES)/wrong_expectation.log) -eq 1

	@echo "memory-gates: a gate name that matches no instance must fail"
	timeout $(MEMORY_GATES_SECONDS) $(MEMORY_GATES)/obj/test_port $(MEMORY_GATES_START) +stuck_gate=no_such_gate \
	    +stuck_value=0 > $(MEMORY_GATES)/unmatched.log 2>&1
	grep '^ERROR: test_port: 0 clock gates match +stuck_gate=no_such_gate' $(MEMORY_GATES)/unmatched.log
	grep -q '^test_port: FAIL$$' $(MEMORY_GATES)/unmatched.log

# One run of the list, or the fault-free run. Each records its log and exit status whatever the outcome,
# and the report judges them.
ifdef MEMORY_GATES_LIST
MEMORY_GATES_COUNT := $(shell grep -c '^[0-9]' $(MEMORY_GATES_LIST))
memory-gates-runs: $(foreach run,free $(shell seq 1 $(MEMORY_GATES_COUNT)),$(MEMORY_GATES)/runs/$(run).status)

$(MEMORY_GATES)/runs/free.status:
	@timeout $(MEMORY_GATES_SECONDS) $(MEMORY_GATES)/obj/test_port $(MEMORY_GATES_START) \
	    > $(MEMORY_GATES)/runs/free.log 2>&1; echo $$? > $@

$(MEMORY_GATES)/runs/%.status:
	@mask=$$(awk -v run=$* '$$1 == run {print $$4}' $(MEMORY_GATES_LIST)); \
	gate=$$(awk -v run=$* '$$1 == run {print $$7}' $(MEMORY_GATES_LIST)); \
	test -n "$$mask" -a -n "$$gate" || { echo "memory-gates: no gate $* in $(MEMORY_GATES_LIST)"; exit 1; }; \
	timeout $(MEMORY_GATES_SECONDS) $(MEMORY_GATES)/obj/test_port $(MEMORY_GATES_START) "+stuck_gate=$$gate" \
	    +stuck_value=0 +expect_fail=$$mask > $(MEMORY_GATES)/runs/$*.log 2>&1; echo $$? > $@
endif
