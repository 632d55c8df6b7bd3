# TIMED SIMULATION
# The routed netlist with the sign-off's extracted delays, SS with its max delays against setup and FF
# with its min delays against hold. Each corner's SDF is scaled by the derates of the constraints, so
# cells and wires are as slow or fast as in the sign-off's timing. Clock uncertainty has no counterpart.
# The synchronizers' first stages (SYNC_FIRST_STAGE) lose the checks on their D input, which samples
# another clock: on release 1.5's layout an edge of tck or ring_clk fell inside such a window and the
# flop went unknown in the simulator, where the second stage would have given it a cycle to settle.
# The short periods lie under the sign-off's worst SS path, and the runs there must fail.
TIMED = $(CHECKS)/timed
TIMED_NETLIST ?= $(BUILD)/final.v
TIMED_CHAINS ?= $(BUILD)/scan_chains.txt
TIMED_SPEF_DIR ?= build/signoff/$(DESIGN_NAME)/parasitics
TIMED_CORNERS = SS FF
TIMED_DELAYS_SS = max
TIMED_DELAYS_FF = min
TIMED_LOADS ?= 16
TIMED_SEED ?= 1
TIMED_JOBS ?= 4
TIMED_SECONDS ?= 1200
# The test port bench starts clk at 0.23 ns while the netlist still settles from its unknown start, so
# the first edge fires checks on inputs that are just turning known. Checks before this time are
# counted apart and do not fail a run.
TIMED_START_PS ?= 1000
TIMED_SHORT_PS ?= 700
# The self-test still passes at 700 ps without a late check, since its paths are short.
TIMED_SHORT_SELF_TEST_PS ?= 600
ifndef TIMED_PERIOD_PS
TIMED_PERIOD_PS := $(shell python3 -c 'import json; print(round(json.load(open("design.json"))["clocks"][0]["period_ns"] * 1000))')
endif
TIMED_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

TIMED_CELL_MODELS = $(TIMED)/cells/cells.f
TIMED_MODELS = $(TIMED)/final.v -f $(TIMED_CELL_MODELS) $(MACRO_MODELS)
TIMED_SCAN = $(TIMED_MODELS) '+define+KMC_SCAN_CHAINS="$(abspath $(TIMED))/chains.svh"' tb/kmc_scan_tb.sv
TIMED_CAPTURE = $(TIMED_MODELS) '+define+KMC_SCAN_CHAINS="$(abspath $(TIMED))/chains.svh"' \
    '+define+KMC_MEMORIES="$(abspath $(TIMED))/memories.svh"' tb/kmc_capture_timed_tb.sv \
    +patterns=$(TIMED)/clk.txt
TIMED_TEST_PORT = $(TIMED_MODELS) tb/kmc_tb_pkg.sv tb/kmc_test_port_tb.sv

.PHONY: timed-sim timed-sdf timed-runs

# SDF
# The netlist loses fill and taps as for the other netlist checks. The counts file holds the number of
# wires to output ports and of empty delay fields, which the runs compare with the simulator's report.
$(TIMED)/final.v: $(TIMED_NETLIST)
	test -s $< || { echo "timed: no netlist $<"; exit 1; }
	mkdir -p $(TIMED)
	python3 flow/strip_netlist.py --cell 'FILLER*' --cell 'TAPCELL*' $< $@

$(TIMED)/sdf/%.sdf: $(TIMED)/final.v $(TIMED_SPEF_DIR)/%.spef flow/sdf.tcl flow/sdf_derate.py constraints/kmc_engine_clocks.sdc
	mkdir -p $(TIMED)/sdf
	rm -f $@ $(TIMED)/sdf/$*_sta.sdf
	SDF_CORNER=$* SDF_NETLIST=$(TIMED)/final.v SDF_SPEF=$(TIMED_SPEF_DIR)/$*.spef SDF_FILE=$(TIMED)/sdf/$*_sta.sdf \
	    sta -no_init -no_splash -threads 2 -exit flow/sdf.tcl > $(TIMED)/sdf/$*.log 2>&1 \
	    || { tail -n 5 $(TIMED)/sdf/$*.log; exit 1; }
	if grep -n -E '^(Warning|Error)' $(TIMED)/sdf/$*.log; then exit 1; fi
	grep -E '^(sdf:|worst slack)' $(TIMED)/sdf/$*.log
	python3 flow/sdf_derate.py constraints/kmc_engine_clocks.sdc $(TIMED)/sdf/$*_sta.sdf $@.new \
	    --async-data $(foreach pattern,$(SYNC_FIRST_STAGE),'$(pattern)')
	awk '$$1 == "(INTERCONNECT" && $$3 !~ /\// {ports++} {empty += gsub(/\(\)/, "")} \
	    END {print "ports", ports + 0; print "empty", empty + 0}' $@.new > $(TIMED)/sdf/$*.counts
	rm $(TIMED)/sdf/$*_sta.sdf
	mv $@.new $@

timed-sdf: $(foreach corner,$(TIMED_CORNERS),$(TIMED)/sdf/$(corner).sdf)

# ONE RUN
# Arguments: name, bench, corner (none for a run without delays), SDF file, seconds, sources and
# plusargs. The verdict file holds one line: name, pass or fail, seconds, and the reasons or counts.
# A run passes if poppy exits 0 in time, the bench prints its PASS line and no error, every SDF entry is
# applied and no check fires after TIMED_START_PS. Two sets of entries stay out and are compared with
# the counts file: the wires to the block's own output ports, which end on the annotated scope, and the
# empty rising halves of the clock gates' conditional CLK to GCLK paths. Poppy prints no message for a
# violation, so its report is counted, and without -tchk_xgen a violation would not reach the flop.
define timed_run
	name=$(1); corner=$(3); sdf=$(4); log=$(TIMED)/runs/$$name.log; report=$(TIMED)/runs/$$name.tchk; \
	verdict=$(TIMED)/runs/$$name.verdict; \
	rm -f $$log $$report $$verdict; \
	reasons=; \
	if [ $$corner = none ]; then \
	    options=-nospecify; \
	elif [ ! -s "$$sdf" ] || [ ! -s $(TIMED)/sdf/$$corner.counts ]; then \
	    reasons=", no SDF $$sdf"; \
	else \
	    options="-sdf $(TIMED_DELAYS_$(3)):$(2).dut=$$sdf +neg_tchk -tchk_xgen -tchk_report $$report"; \
	fi; \
	start=$$(date +%s); \
	ran=; \
	if [ -z "$$reasons" ]; then \
	    ran=1; \
	    timeout $(5) poppy sim --top $(2) --seed $(TIMED_SEED) --threads 1 --timescale 1ns/1ps $$options $(6) \
	        > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 124 ]; then reasons="$$reasons, time-out after $(5) s"; \
	    elif [ $$status -ne 0 ]; then reasons="$$reasons, exit $$status"; fi; \
	    grep -q -E '^[a-z_]+: PASS$$' $$log || reasons="$$reasons, no PASS line"; \
	    if grep -q -E '^(ERROR|FATAL|Error)|: FAIL$$' $$log; then reasons="$$reasons, the bench failed"; fi; \
	    if grep -q -i 'warning' $$log; then reasons="$$reasons, $$(grep -c -i warning $$log) warnings"; fi; \
	fi; \
	counts=; \
	if [ -n "$$ran" ] && [ $$corner != none ]; then \
	    line=$$(grep '^\[sdf\] ' $$log); \
	    number() { printf '%s\n' "$$line" | sed -n "s|.*$$1.*|\1|p"; }; \
	    cells=$$(number '): cells \([0-9]*\)/[0-9]* matched (0 not found, 0 CELLTYPE mismatch)'); \
	    cells_all=$$(number '): cells [0-9]*/\([0-9]*\) matched'); \
	    paths=$$(number 'IOPATH \([0-9]*\) ([0-9]* applied)'); \
	    paths_applied=$$(number 'IOPATH [0-9]* (\([0-9]*\) applied)'); \
	    wires=$$(number 'INTERCONNECT/PORT \([0-9]*\) ([0-9]* applied, 0 unresolved)'); \
	    wires_applied=$$(number 'INTERCONNECT/PORT [0-9]* (\([0-9]*\) applied, 0 unresolved)'); \
	    checks=$$(number 'TIMINGCHECK \([0-9]*\) ([0-9]* applied)'); \
	    checks_applied=$$(number 'TIMINGCHECK [0-9]* (\([0-9]*\) applied)'); \
	    empty=$$(number 'empty selected delval components \([0-9]*\);'); \
	    macros=$$(number 'macro shells: \([0-9]*\)/[0-9]* matched'); \
	    macros_all=$$(number 'macro shells: [0-9]*/\([0-9]*\) matched'); \
	    ports=$$(awk '$$1 == "ports" {print $$2}' $(TIMED)/sdf/$$corner.counts); \
	    empty_fields=$$(awk '$$1 == "empty" {print $$2}' $(TIMED)/sdf/$$corner.counts); \
	    if [ $$(grep -c '^\[sdf\] ' $$log) -ne 1 ] || [ -z "$$cells" ] || [ "$$cells" != "$$cells_all" ] \
	        || [ -z "$$paths" ] || [ "$$paths" != "$$paths_applied" ] || [ -z "$$checks" ] || [ "$$checks" != "$$checks_applied" ] \
	        || [ -z "$$wires" ] || [ $$(( wires - wires_applied )) -ne "$$ports" ] || [ "$$empty" != "$$empty_fields" ] \
	        || [ -z "$$macros" ] || [ "$$macros" != "$$macros_all" ] \
	        || ! printf '%s\n' "$$line" | grep -q 'negative delays clamped 0; skipped constructs 0; parse errors 0;' \
	        || printf '%s\n' "$$line" | grep -q 'coverage:'; then \
	        reasons="$$reasons, incomplete annotation: $$(printf '%s\n' "$$line" | cut -c1-400)"; \
	    else \
	        counts="cells $$cells, IOPATH $$paths, INTERCONNECT $$wires_applied of $$wires ($$ports to output ports), TIMINGCHECK $$checks, memories $$macros"; \
	    fi; \
	    total=$$(sed -n 's/^\[tchk\] .*: \([0-9]*\) violation(s) on .*/\1/p' $$log); \
	    if [ -z "$$total" ] || [ ! -f $$report ]; then \
	        reasons="$$reasons, no timing check report"; \
	    else \
	        rows=$$(awk 'NR > 1' $$report | wc -l); \
	        late=$$(awk -v start=$(TIMED_START_PS) 'NR > 1 && $$5 >= start' $$report | wc -l); \
	        [ "$$rows" -eq "$$total" ] || reasons="$$reasons, $$total violations reported and $$rows listed"; \
	        [ "$$late" -eq 0 ] || reasons="$$reasons, $$late timing check violations after $(TIMED_START_PS) ps"; \
	        counts="$$counts; violations $$late after $(TIMED_START_PS) ps, $$(( rows - late )) before"; \
	    fi; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ -z "$$reasons" ]; then \
	    printf 'timed: %s pass, %s s, %s\n' $$name $$seconds "$${counts:-no delays}" > $$verdict; \
	else \
	    printf 'timed: %s FAIL, %s s, %s\n' $$name $$seconds "$${reasons#, }" > $$verdict; \
	fi; \
	cat $$verdict
endef

# RUNS
TIMED_PASSING = scan_SS scan_FF capture_none capture_SS capture_FF test_port_SS test_port_FF
TIMED_FAILING = capture_short_SS test_port_short_SS

timed-runs: $(foreach run,$(TIMED_PASSING) $(TIMED_FAILING),$(TIMED)/runs/$(run).verdict)

$(foreach corner,$(TIMED_CORNERS),$(TIMED)/runs/scan_$(corner).verdict): $(TIMED)/runs/scan_%.verdict:
	@$(call timed_run,scan_$*,kmc_scan_tb,$*,$(TIMED)/sdf/$*.sdf,$(TIMED_SECONDS),$(TIMED_SCAN))

$(foreach corner,none $(TIMED_CORNERS),$(TIMED)/runs/capture_$(corner).verdict): $(TIMED)/runs/capture_%.verdict:
	@$(call timed_run,capture_$*,kmc_capture_timed_tb,$*,$(TIMED)/sdf/$*.sdf,$(TIMED_SECONDS),$(TIMED_CAPTURE) \
	    +period_ps=$(TIMED_PERIOD_PS) +unload=$(TIMED)/runs/capture_$*.unload)

$(TIMED)/runs/capture_short_SS.verdict:
	@$(call timed_run,capture_short_SS,kmc_capture_timed_tb,SS,$(TIMED)/sdf/SS.sdf,$(TIMED_SECONDS),$(TIMED_CAPTURE) \
	    +period_ps=$(TIMED_SHORT_PS) +unload=$(TIMED)/runs/capture_short_SS.unload)

$(foreach corner,$(TIMED_CORNERS),$(TIMED)/runs/test_port_$(corner).verdict): $(TIMED)/runs/test_port_%.verdict:
	@$(call timed_run,test_port_$*,kmc_test_port_tb,$*,$(TIMED)/sdf/$*.sdf,$(TIMED_SECONDS),$(TIMED_TEST_PORT) \
	    +period_ns=$$(awk 'BEGIN {print $(TIMED_PERIOD_PS) / 1000}'))

$(TIMED)/runs/test_port_short_SS.verdict:
	@$(call timed_run,test_port_short_SS,kmc_test_port_tb,SS,$(TIMED)/sdf/SS.sdf,$(TIMED_SECONDS),$(TIMED_TEST_PORT) \
	    +period_ns=$$(awk 'BEGIN {print $(TIMED_SHORT_SELF_TEST_PS) / 1000}'))

# WHOLE CHECK
# The runs at the core period must pass and each timed capture must unload as the run without delays.
# The short runs must fail with their annotation complete, on timing checks or on their results. A copy
# of the SS SDF with one instance renamed must fail the scan run on its annotation, a missing SDF must
# fail it before it starts, and a run over its time must fail as a time-out.
timed-sim: $(TIMED)/final.v
	test -s $(TIMED_CHAINS) || { echo "timed: no chain file $(TIMED_CHAINS)"; exit 1; }
	test -n "$(TIMED_PERIOD_PS)" || { echo "timed: no clock period in design.json"; exit 1; }
	rm -rf $(TIMED)/runs
	mkdir -p $(TIMED)/runs
	tools/cell_models.sh $(TIMED)/cells
	python3 flow/scan_probes.py --chains $(SCAN_CHAINS) $(TIMED_CHAINS) $(TIMED)/chains.svh
	python3 flow/memory_fill.py $(addprefix --macro ,$(MACRO_NAMES)) --count 14 \
	    $(TIMED)/final.v $(TIMED)/memories.svh
	python3 flow/capture_patterns.py --chains $(SCAN_CHAINS) --loads $(TIMED_LOADS) --seed $(TIMED_SEED) \
	    $(TIMED_CHAINS) $(TIMED)/clk.txt
	$(TIMED_MAKE) -j 2 timed-sdf
	$(TIMED_MAKE) -j $(TIMED_JOBS) timed-runs

	@echo "timed-sim: the runs at $(TIMED_PERIOD_PS) ps must pass"
	status=0; \
	for run in $(TIMED_PASSING); do \
	    grep -q '^timed: [a-zA-Z_]* pass, ' $(TIMED)/runs/$$run.verdict || status=1; \
	done; \
	for corner in $(TIMED_CORNERS); do \
	    python3 flow/timed_compare.py --chains $(SCAN_CHAINS) $(TIMED_CHAINS) $(TIMED)/runs/capture_none.unload \
	        $(TIMED)/runs/capture_$$corner.unload | tee $(TIMED)/runs/compare_$$corner.log || status=1; \
	done; \
	exit $$status

	@echo "timed-sim: the launch and capture at $(TIMED_SHORT_PS) ps must fail"
	grep -q '^timed: capture_short_SS FAIL, [0-9]* s, [0-9]* timing check violations after' \
	    $(TIMED)/runs/capture_short_SS.verdict
	! grep -q 'incomplete annotation\|time-out\|no SDF' $(TIMED)/runs/capture_short_SS.verdict
	python3 flow/timed_compare.py --chains $(SCAN_CHAINS) $(TIMED_CHAINS) $(TIMED)/runs/capture_none.unload \
	    $(TIMED)/runs/capture_short_SS.unload > $(TIMED)/runs/compare_short_SS.log; \
	test $$? -eq 1
	tail -n 1 $(TIMED)/runs/compare_short_SS.log
	@echo "timed-sim: the self-test at $(TIMED_SHORT_SELF_TEST_PS) ps must fail"
	grep -q '^timed: test_port_short_SS FAIL, .*the bench failed, [0-9]* timing check violations after' \
	    $(TIMED)/runs/test_port_short_SS.verdict
	! grep -q 'incomplete annotation\|time-out\|no SDF' $(TIMED)/runs/test_port_short_SS.verdict

	@echo "timed-sim: an SDF with one instance renamed must fail its annotation"
	sed '0,/(INSTANCE u_/s//(INSTANCE no_such_u_/' $(TIMED)/sdf/SS.sdf > $(TIMED)/runs/renamed.sdf
	! cmp -s $(TIMED)/sdf/SS.sdf $(TIMED)/runs/renamed.sdf
	@$(call timed_run,renamed_SS,kmc_scan_tb,SS,$(TIMED)/runs/renamed.sdf,$(TIMED_SECONDS),$(TIMED_SCAN))
	grep -q '^timed: renamed_SS FAIL, .*incomplete annotation: .*cells [0-9]*/[0-9]* matched (1 not found' \
	    $(TIMED)/runs/renamed_SS.verdict
	rm $(TIMED)/runs/renamed.sdf
	@echo "timed-sim: a missing SDF must fail"
	@$(call timed_run,missing_SS,kmc_scan_tb,SS,$(TIMED)/runs/missing.sdf,$(TIMED_SECONDS),$(TIMED_SCAN))
	grep -q '^timed: missing_SS FAIL, [0-9]* s, no SDF' $(TIMED)/runs/missing_SS.verdict
	@echo "timed-sim: a run over its time must fail"
	@$(call timed_run,slow_SS,kmc_scan_tb,SS,$(TIMED)/sdf/SS.sdf,2,$(TIMED_SCAN))
	grep -q '^timed: slow_SS FAIL, [0-9]* s, time-out after 2 s' $(TIMED)/runs/slow_SS.verdict

	cat $(TIMED)/runs/*.verdict > $(TIMED)/summary.txt
	@echo "timed-sim: $(words $(TIMED_PASSING)) runs passed, $(words $(TIMED_FAILING)) short runs failed as they must"
