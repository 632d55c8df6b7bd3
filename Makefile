BUILD ?= build/kmc_engine
THREADS ?= 8
# Margins of the last repairs, which count among the ECO stages' inputs.
ECO_SETTINGS = SETUP_MARGIN=$(SETUP_MARGIN) HOLD_MARGIN=$(HOLD_MARGIN) ECO_MAX_DISPLACEMENT=$(ECO_MAX_DISPLACEMENT)
SHELL = /bin/bash
comma = ,
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk
-include tools/bench.mk

export BUILD THREADS
export FLOW_DIR = flow

# SOURCES
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL_FILES := rtl/kmc_pkg.sv $(filter-out rtl/kmc_pkg.sv,$(wildcard rtl/*.sv))
endif
MODES = func shift capture bist
FLOORPLAN_SCRIPTS = $(addprefix flow/,libraries.tcl lookup.tcl scan.tcl floorplan.tcl macros.tcl scan_swap.tcl pdn.tcl pins.tcl pins.txt)
PLACE_SCRIPTS = $(addprefix flow/,libraries.tcl lookup.tcl scan.tcl place.tcl scan_stitch.tcl pins.tcl pins.txt parasitics.tcl report.tcl picture.tcl timing_classes.tcl)
CTS_SCRIPTS = $(addprefix flow/,corners.tcl lookup.tcl parasitics.tcl timing_setup.tcl cts.tcl clock_report.tcl timing_classes.tcl)
GLOBAL_ROUTE_SCRIPTS = $(addprefix flow/,corners.tcl lookup.tcl parasitics.tcl timing_setup.tcl global_route.tcl clock_report.tcl)
ROUTE_SCRIPTS = $(addprefix flow/,corners.tcl lookup.tcl parasitics.tcl timing_setup.tcl detail_route.tcl)
ECO_SCRIPTS = $(addprefix flow/,corners.tcl lookup.tcl parasitics.tcl timing_setup.tcl eco.tcl clock_report.tcl chains.tcl)
SDC_FILES = $(wildcard constraints/*.sdc)

# Each stage keeps a list of the sums of its inputs and settings, and the list is rewritten only when it
# changes, so a stage runs again only when the content of something it reads has changed. The list holds
# the sums alone, in the order of the inputs, because the file names carry the build folder's spelling
# (relative or absolute), which must not restart a stage.
define inputs
@mkdir -p $(BUILD)
@{ sha256sum $(1) | cut -d ' ' -f 1 && printf '%s\n' $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts global-route route eco gds picture mutant-table views signoff check-layout check-constraints early clean FORCE
all: place check-layout gds picture

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.inputs: FORCE
	$(call inputs,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) flow/config.mk,$(SYNTHESIS_VERSION) LANES=$(LANES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS) $(CLOCK_GATE_MAX_BITS))

$(BUILD)/synth.v: $(BUILD)/synth.inputs
	rm -f $@
	printf '%s\n' $(RTL_FILES) > $(BUILD)/rtl.f
	RTL_LIST=$(BUILD)/rtl.f SYNTH_SDC=constraints/kmc_engine_func.sdc SYNTH_DIR=$(BUILD) \
	    $(SYNTHESIS) 2>&1 | tee $(BUILD)/synth.log
	test -s $@

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.inputs: $(BUILD)/synth.v FORCE
	$(call inputs,$(BUILD)/synth.v $(FLOORPLAN_SCRIPTS) flow/config.mk,$(LAYOUT_VERSION))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	rm -f $@ $(BUILD)/floorplan.def
	NETLIST=$(BUILD)/synth.v $(LAYOUT) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log
	test -s $@

# PLACEMENT
place: $(BUILD)/place.odb

$(BUILD)/place.inputs: $(BUILD)/floorplan.odb FORCE
	$(call inputs,$(BUILD)/floorplan.odb $(PLACE_SCRIPTS) flow/config.mk $(SDC_FILES),$(LAYOUT_VERSION))

$(BUILD)/place.odb: $(BUILD)/place.inputs
	rm -f $@ $(BUILD)/place.def $(BUILD)/place.png
	$(LAYOUT) flow/place.tcl 2>&1 | tee $(BUILD)/place.log
	test -s $@
	for mode in $(MODES); do \
	    MODE=$$mode $(LAYOUT) flow/report.tcl > $(BUILD)/report_$$mode.log 2>&1 || exit 1; \
	done
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	test -s $(BUILD)/place.png

# CLOCK TREE AND REPAIR
cts: $(BUILD)/cts.odb

$(BUILD)/cts.inputs: $(BUILD)/place.odb FORCE
	$(call inputs,$(BUILD)/place.odb $(CTS_SCRIPTS) flow/config.mk $(SDC_FILES),$(LAYOUT_VERSION) $(CTS_ARGS))

$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	rm -f $@ $(BUILD)/cts.def
	$(LAYOUT) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log
	test -s $@

# GLOBAL ROUTE
global-route: $(BUILD)/global_route.odb

$(BUILD)/global_route.inputs: $(BUILD)/cts.odb FORCE
	$(call inputs,$(BUILD)/cts.odb $(GLOBAL_ROUTE_SCRIPTS) flow/config.mk $(SDC_FILES),$(LAYOUT_VERSION))

$(BUILD)/global_route.odb: $(BUILD)/global_route.inputs
	rm -f $@
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(BUILD)/global_route.log
	test -s $@

# DETAILED ROUTE AND FILL
route: $(BUILD)/route.odb

$(BUILD)/route.inputs: $(BUILD)/global_route.odb FORCE
	$(call inputs,$(BUILD)/global_route.odb $(ROUTE_SCRIPTS) flow/config.mk $(SDC_FILES),$(LAYOUT_VERSION))

$(BUILD)/route.odb: $(BUILD)/route.inputs
	rm -f $@ $(BUILD)/route.def $(BUILD)/route.spef
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(BUILD)/route.log
	test -s $@ && test -s $(BUILD)/route.def && test -s $(BUILD)/route.spef

# ECO
# The last repairs on the extracted routes, a detailed route of what they changed, and fill. The margins
# count among the stage's inputs, so that a margin given on the command line runs it again.

eco: $(BUILD)/final.def

$(BUILD)/eco.inputs: $(BUILD)/route.odb FORCE
	$(call inputs,$(BUILD)/route.odb $(BUILD)/route.spef $(ECO_SCRIPTS) flow/config.mk $(SDC_FILES),$(LAYOUT_VERSION) $(ECO_SETTINGS))

$(BUILD)/final.def: $(BUILD)/eco.inputs
	rm -f $@ $(BUILD)/final.v $(BUILD)/eco.odb $(BUILD)/eco.spef $(BUILD)/eco_changes.txt $(BUILD)/scan_chains_routed.txt
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log
	test -s $@ && test -s $(BUILD)/final.v && test -s $(BUILD)/eco.odb && test -s $(BUILD)/scan_chains_routed.txt
	test $$(grep -c '^[a-z_]* *after ' $(BUILD)/eco_changes.txt) -ge 2

# RELEASE 1.2
# The speed grade must fit where release 1.2 sits, so release 1.2's routed DEF is built again from its
# commit, in a folder of its own, with none of this build's settings and at the thread count of its run,
# and compared with the sum of that run's DEF.
# A copy with one line changed must fail the comparison.
RELEASE_1_2_COMMIT = 4c5693ea3e14d4f7040798cfa15c1b9485610208
RELEASE_1_2 = build/release_1.2
RELEASE_1_2_DEF = $(RELEASE_1_2)/source/build/kmc_engine_eco/final.def
RELEASE_1_2_SUM = signoff/release_1.2.sha256

.PHONY: release-1.2 release-1.2-check pin-list pin-places
release-1.2: $(RELEASE_1_2_DEF)

$(RELEASE_1_2_DEF):
	rm -rf $(RELEASE_1_2)
	mkdir -p $(RELEASE_1_2)/source
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2)/source
	cd $(RELEASE_1_2)/source && env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" TMPDIR=/tmp \
	    FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	    make --no-print-directory capture-eco THREADS=8 > ../build.log 2>&1 || { tail -n 20 ../build.log; exit 1; }
	test -s $@

# The signal pins of release 1.2, which releases 1.3 and 1.4 keep and release 1.5 places anew (pin-places).
pin-list: $(RELEASE_1_2_DEF) flow/pin_list.py
	python3 flow/pin_list.py $(RELEASE_1_2_DEF) flow/pins_release_1.2.txt --source "release 1.2's routed DEF (commit 4c5693e, make release-1.2)"

# The signal pins of release 1.4, which are those of release 1.2, on the outline of release 1.5. Each edge
# keeps its pins in their order and spacing. The read pins stand around the scaled centre of the west
# edge, the result pins in the band under P1 (below the rows' ends at 40.15 um), and the ring pins over
# the west band. The south pins are scaled with the edge.
PIN_CENTRES = west=54.216 east=26.4 north=9.81
pin-places: flow/pin_places.py flow/pins_release_1.2.txt
	python3 flow/pin_places.py flow/pins_release_1.2.txt $(PIN_PLACES) --old-die 225.936 141.210 \
	    --die $(word 3,$(DIE_AREA)) $(word 4,$(DIE_AREA)) $(addprefix --centre ,$(PIN_CENTRES)) \
	    --source "the pin list of release 1.2 and 1.4 (flow/pins_release_1.2.txt), make pin-places"

release-1.2-check: $(RELEASE_1_2_DEF)
	sha256sum --check --strict $(RELEASE_1_2_SUM)
	sed '0,/^DESIGN /s//DESIGN changed_/' $(RELEASE_1_2_DEF) > $(RELEASE_1_2)/final_changed.def
	! cmp -s $(RELEASE_1_2_DEF) $(RELEASE_1_2)/final_changed.def
	sed 's|$(RELEASE_1_2_DEF)|$(RELEASE_1_2)/final_changed.def|' $(RELEASE_1_2_SUM) > $(RELEASE_1_2)/final_changed.sha256
	! sha256sum --check --strict --status $(RELEASE_1_2)/final_changed.sha256
	rm -f $(RELEASE_1_2)/final_changed.def

# RELEASE 1.3
# Release 1.3's routed DEF is built again from its commit in a folder of its own, as for release 1.2, and
# must have the sum of run 027's DEF. A copy with one line changed must fail the comparison.
RELEASE_1_3_COMMIT = 899b497ce953f1c5dd3561f3587ed7180d392752
RELEASE_1_3 = build/release_1.3
RELEASE_1_3_DEF = $(RELEASE_1_3)/source/build/kmc_engine/final.def
RELEASE_1_3_SUM = signoff/release_1.3.sha256

.PHONY: release-1.3 release-1.3-check
release-1.3: $(RELEASE_1_3_DEF)

$(RELEASE_1_3_DEF):
	rm -rf $(RELEASE_1_3)
	mkdir -p $(RELEASE_1_3)/source
	git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3)/source
	cd $(RELEASE_1_3)/source && env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" TMPDIR=/tmp \
	    FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	    make --no-print-directory eco THREADS=8 > ../build.log 2>&1 || { tail -n 20 ../build.log; exit 1; }
	test -s $@

release-1.3-check: $(RELEASE_1_3_DEF)
	sha256sum --check --strict $(RELEASE_1_3_SUM)
	sed '0,/^DESIGN /s//DESIGN changed_/' $(RELEASE_1_3_DEF) > $(RELEASE_1_3)/final_changed.def
	! cmp -s $(RELEASE_1_3_DEF) $(RELEASE_1_3)/final_changed.def
	sed 's|$(RELEASE_1_3_DEF)|$(RELEASE_1_3)/final_changed.def|' $(RELEASE_1_3_SUM) > $(RELEASE_1_3)/final_changed.sha256
	! sha256sum --check --strict --status $(RELEASE_1_3)/final_changed.sha256
	rm -f $(RELEASE_1_3)/final_changed.def

# RELEASE 1.4
# Release 1.4 stays buildable beside the area derivative: its routed DEF is built again from its commit in
# a folder of its own, with none of this build's settings and at the thread count of its run, and must
# have the sum of run 028's DEF (which is release 1.3's). A copy with one line changed must fail the
# comparison. The pin order of this release is judged against that DEF (pin-order).
RELEASE_1_4_COMMIT = fbb22c66fdc2875e8c3e1e246f844e196c628651
RELEASE_1_4 = build/release_1.4
RELEASE_1_4_DEF = $(RELEASE_1_4)/source/build/kmc_engine/final.def
RELEASE_1_4_SUM = signoff/release_1.4.sha256

.PHONY: release-1.4 release-1.4-check pin-order
release-1.4: $(RELEASE_1_4_DEF)

$(RELEASE_1_4_DEF):
	rm -rf $(RELEASE_1_4)
	mkdir -p $(RELEASE_1_4)/source
	git archive $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4)/source
	cd $(RELEASE_1_4)/source && env -i PATH="$$PATH" HOME="$$HOME" LANG="$${LANG:-C.UTF-8}" TMPDIR=/tmp \
	    FLOW_HOME="$$FLOW_HOME" PDK_ROOT="$$PDK_ROOT" PYTHON_EXE="$$PYTHON_EXE" \
	    make --no-print-directory eco THREADS=8 > ../build.log 2>&1 || { tail -n 20 ../build.log; exit 1; }
	test -s $@

release-1.4-check: $(RELEASE_1_4_DEF)
	sha256sum --check --strict $(RELEASE_1_4_SUM)
	sed '0,/^DESIGN /s//DESIGN changed_/' $(RELEASE_1_4_DEF) > $(RELEASE_1_4)/final_changed.def
	! cmp -s $(RELEASE_1_4_DEF) $(RELEASE_1_4)/final_changed.def
	sed 's|$(RELEASE_1_4_DEF)|$(RELEASE_1_4)/final_changed.def|' $(RELEASE_1_4_SUM) > $(RELEASE_1_4)/final_changed.sha256
	! sha256sum --check --strict --status $(RELEASE_1_4)/final_changed.sha256
	rm -f $(RELEASE_1_4)/final_changed.def

# The ports and the order of the pins on each edge equal release 1.4's (signoff/kmc_engine_pins.toml).
pin-order: $(BUILD)/final.def $(RELEASE_1_4_DEF)
	signoff run signoff/kmc_engine_pins.toml --only frozen --out $(BUILD)/signoff-pins

# GDS AND PICTURE
# The routed DEF is merged with the kit's cell layouts. The memories have no layout of their own and
# stay abstract in the GDS.
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*

gds: $(BUILD)/final.gds

# The layout technology is written beside each DEF, because it finds the LEFs from the DEF's folder.
define stream_gds
	rm -f $@
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(CELL_LEFS)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(1)/final.def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/gds.log
	test -s $@
endef

$(BUILD)/final.gds: $(BUILD)/final.def
	$(call stream_gds,$(BUILD))

picture: $(BUILD)/final.png

# Memories, placed cells coloured by unit, and pins coloured by interface, from the routed DEF. The
# README's picture is this file.
define layout_picture
	python3 flow/layout_picture.py $< $@ --title "$(1)" \
	    --lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
	test -s $@
endef

$(BUILD)/final.png: $(BUILD)/final.def flow/layout_picture.py
	$(call layout_picture,$(DESIGN_NAME)$(comma) routed layout)

# MUTANT TABLE
# doc/mutants.rst from the sign-off's mutant list, with the test or proof that answers each survivor.
# MUTANTS_RUN names the run whose list it is.
MUTANTS_CSV ?= build/signoff/$(DESIGN_NAME)/mutants/mutants.csv
MUTANTS_RUN ?= run 028
mutant-table:
	python3 doc/mutant_table.py $(MUTANTS_CSV) doc/mutants.rst --run "$(MUTANTS_RUN)" \
	    --answer "8=make mutant-proofs" --answer "96=make mutant-proofs" --answer "91=make mbist-proofs" \
	    --answer "13=make bench-gates, make mbist-proofs" --answer "11=make bench-gates" \
	    --answer "23=make bench-gates" --answer "94=none, within the specification"

# HAND-OFF VIEWS
# Each corner's timing model and parasitics come from a session with that corner alone, and each
# mode's constraints from a session of their own. The timing models are written from copies of the
# constraints without set_driving_cell, whose driver would otherwise be counted into every arc.
# VIEWS_BUILD names the layout whose views are written, the final one by default.
VIEW_CORNERS = slow fast
VIEWS_BUILD ?= $(BUILD)
views: $(VIEWS_BUILD)/final.gds $(VIEWS_BUILD)/final.def
	rm -rf $(VIEWS_BUILD)/views
	mkdir -p $(VIEWS_BUILD)/views
	cp $(VIEWS_BUILD)/final.gds $(VIEWS_BUILD)/views/$(DESIGN_NAME).gds
	rm -rf $(VIEWS_BUILD)/views_constraints
	mkdir -p $(VIEWS_BUILD)/views_constraints
	for file in $(SDC_FILES); do \
	    sed '/^set_driving_cell/d' $$file > $(VIEWS_BUILD)/views_constraints/$$(basename $$file) || exit 1; \
	done
	! grep -l set_driving_cell $(VIEWS_BUILD)/views_constraints/*.sdc
	for corner in $(VIEW_CORNERS); do \
	    BUILD=$(VIEWS_BUILD) VIEW_CORNER=$$corner VIEW_SDC_DIR=$(VIEWS_BUILD)/views_constraints $(LAYOUT) flow/views.tcl > $(VIEWS_BUILD)/views_$$corner.log 2>&1 || exit 1; \
	    test -s $(VIEWS_BUILD)/views/$(DESIGN_NAME)_$$corner.lib && test -s $(VIEWS_BUILD)/views/$(DESIGN_NAME)_$$corner.spef || exit 1; \
	done
	for mode in $(MODES); do \
	    BUILD=$(VIEWS_BUILD) VIEW_CORNER=slow VIEW_MODE=$$mode $(LAYOUT) flow/views_sdc.tcl > $(VIEWS_BUILD)/views_$$mode.log 2>&1 || exit 1; \
	    test -s $(VIEWS_BUILD)/views/$(DESIGN_NAME)_$$mode.sdc || exit 1; \
	done
	test -s $(VIEWS_BUILD)/views/$(DESIGN_NAME).lef && test -s $(VIEWS_BUILD)/views/$(DESIGN_NAME).v
	test $$(grep -c '^chain ' $(VIEWS_BUILD)/views/$(DESIGN_NAME)_scan_chains.txt) -eq $(SCAN_CHAINS)

# Every view is read back by the open tools: the abstract and both timing models in OpenROAD, the
# netlist with both parasitics and one mode's constraints in a session of OpenSTA for each mode, and
# the GDS in KLayout. A warning, an unmatched object or a missing file fails the target. A copy of
# the functional constraints with a false path to a pin that does not exist must fail it too.
VIEWS_CHECK = VIEWS=$(VIEWS_BUILD)/views CHECK_DIR=$(VIEWS_BUILD)/views_check

.PHONY: views-check
views-check:
	rm -rf $(VIEWS_BUILD)/views_check
	mkdir -p $(VIEWS_BUILD)/views_check
	$(VIEWS_CHECK) openroad -no_splash -threads $(THREADS) -exit flow/views_check_abstract.tcl \
	    > $(VIEWS_BUILD)/views_check/abstract.log 2>&1
	if grep -n -E '^\[(WARNING|ERROR)' $(VIEWS_BUILD)/views_check/abstract.log; then exit 1; fi
	grep '^views: abstract and timing models passed' $(VIEWS_BUILD)/views_check/abstract.log
	for mode in $(MODES); do \
	    $(VIEWS_CHECK) CHECK_MODE=$$mode CHECK_SDC=$(VIEWS_BUILD)/views/$(DESIGN_NAME)_$$mode.sdc \
	        sta -no_init -no_splash -threads $(THREADS) -exit flow/views_check.tcl > $(VIEWS_BUILD)/views_check/$$mode.log 2>&1 || exit 1; \
	    if grep -n -E '^(Warning|Error)' $(VIEWS_BUILD)/views_check/$$mode.log; then exit 1; fi; \
	    grep "^views: mode $$mode passed" $(VIEWS_BUILD)/views_check/$$mode.log || exit 1; \
	done
	python3 flow/views_check_gds.py $(VIEWS_BUILD)/views/$(DESIGN_NAME).gds --netlist $(VIEWS_BUILD)/views/$(DESIGN_NAME).v \
	    --design $(DESIGN_NAME) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --abstract $(MACRO_NAMES) \
	    | tee $(VIEWS_BUILD)/views_check/gds.log
	{ cat $(VIEWS_BUILD)/views/$(DESIGN_NAME)_func.sdc; echo 'set_false_path -to [get_pins no_such_register/D]'; } \
	    > $(VIEWS_BUILD)/views_check/$(DESIGN_NAME)_bad.sdc
	! $(VIEWS_CHECK) CHECK_MODE=func CHECK_SDC=$(VIEWS_BUILD)/views_check/$(DESIGN_NAME)_bad.sdc \
	    sta -no_init -no_splash -threads $(THREADS) -exit flow/views_check.tcl > $(VIEWS_BUILD)/views_check/bad.log 2>&1
	grep -n "no_such_register/D' not found" $(VIEWS_BUILD)/views_check/bad.log

# SIGN-OFF
# The whole sign-off of the routed layout (signoff/kmc_engine.toml), followed by the project's own
# scripts, among them the drop at 1.25 times the peak load, the rebuild of release 1.4 and the pin order
# against it. Release 1.4 is rebuilt beside the sign-off, in a folder of its own. The drop-in check and
# the rebuilds of releases 1.2 and 1.3 belong to release 1.4's outline and are left out. Every step runs
# whatever the others gave, and any failure fails the target. SIGNOFF_FLAGS passes options such as
# --record to the sign-off command.
SIGNOFF_FLAGS ?=
OWN_CHECKS = check-layout check-constraints-final checks checks-final capture-check stuck-enables ir-check \
    ir-check-peak release-1.4-check pin-order memory-gates timed-sim bench-gates mbist-proofs mutant-proofs

.PHONY: check-constraints-final ir-check-peak dropin signoff-command
signoff: $(BUILD)/final.gds $(BUILD)/final.def $(BUILD)/synth.v $(BUILD)/final.png
	status=0; \
	$(MAKE) --no-print-directory -j 2 signoff-command release-1.4 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-command:
	signoff run signoff/kmc_engine.toml $(SIGNOFF_FLAGS)

.PHONY: own-checks
own-checks:
	status=0; \
	for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$target || { echo "own check $$target FAILED"; status=1; }; \
	done; \
	exit $$status

check-constraints-final: $(BUILD)/final.def
	$(MAKE) --no-print-directory check-constraints CHECK_DB=$(BUILD)/eco.odb

# The drop-in check of releases 1.3 and 1.4: ports, pins, their order and the outline equal release 1.2's.
# Release 1.5 has another outline and fails it.
dropin: $(BUILD)/final.def $(RELEASE_1_2_DEF)
	signoff run signoff/kmc_engine_dropin.toml --only frozen --out $(BUILD)/signoff-dropin

# The drop at 1.25 times the peak load. The cells take their power over the workload's peak window, from
# the sign-off's power check on a configuration of its own. The workload run gives the share of the
# walk slots' cycles spent climbing in that window, and the walkers' cells are scaled up by it, to
# both walkers busy in every cycle. The memories
# take their specified power scaled by the clock from 1.0 GHz, since their dynamic power follows it.
PEAK_POWER = $(BUILD)/signoff-peak
PEAK_CONFIG ?= signoff/$(DESIGN_NAME)_peak.toml
PEAK_CLOCK_SCALE = 1.1
WALKER_CELLS = u_count_path.g_walker* clkbuf_*_u_count_path_g_walker_*

ir-check-peak: $(BUILD)/final.def $(BUILD)/final.gds bench-monitor
	signoff run $(PEAK_CONFIG) --only power --out $(PEAK_POWER)
	share=$$(sed -n 's/^FIGURE peak_walk_share \([0-9]*\)$$/\1/p' $(BENCH_MONITOR)/workload.log); \
	test -n "$$share" && test "$$share" -gt 0 || { echo "ir-check-peak: no walk share in the workload log"; exit 1; }; \
	walker_scale=$$(python3 -c "print(round(100.0 / $$share, 4))"); \
	memory_mw=$$(python3 -c "import sys; f = sys.argv[2:]; print(' '.join(f[i] + ' ' + str(round(float(f[i + 1]) * float(sys.argv[1]), 4)) for i in range(0, len(f), 2)))" \
	    $(PEAK_CLOCK_SCALE) $(IR_MEMORY_MW)); \
	echo "ir-check-peak: walk slots climbing in $$share% of the window, walker cells scaled by $$walker_scale; memories $$memory_mw mW"; \
	$(MAKE) --no-print-directory ir-check IR_DIR=$(BUILD)/ir_peak IR_POWER=$(PEAK_POWER)/power/instances.tsv \
	    IR_MEMORY_MW="$$memory_mw" IR_CELL_SCALE="$(foreach pattern,$(WALKER_CELLS),$(pattern) $$walker_scale)"

# For the integration notes only: the same peak load with the memories at their Liberty power over the
# peak window, about three times the specified figures. The specification's limit takes the specified
# figures, so a drop over 3% here is expected and is no failure, but every case must be analysed.
.PHONY: ir-peak-liberty
ir-peak-liberty: $(BUILD)/final.def bench-monitor
	test -s $(PEAK_POWER)/power/instances.tsv
	share=$$(sed -n 's/^FIGURE peak_walk_share \([0-9]*\)$$/\1/p' $(BENCH_MONITOR)/workload.log); \
	test -n "$$share" && test "$$share" -gt 0 || { echo "ir-peak-liberty: no walk share in the workload log"; exit 1; }; \
	walker_scale=$$(python3 -c "print(round(100.0 / $$share, 4))"); \
	$(MAKE) --no-print-directory ir-check IR_DIR=$(BUILD)/ir_peak_liberty IR_POWER=$(PEAK_POWER)/power/instances.tsv \
	    IR_MEMORY_MW="fakeram_256x128 table fakeregfile_64x64 table" \
	    IR_CELL_SCALE="$(foreach pattern,$(WALKER_CELLS),$(pattern) $$walker_scale)" || true
	test $$(grep -c -E ' (pass|FAIL)$$' $(BUILD)/ir_peak_liberty/ir_drop.rpt) -eq $$(( $(words $(IR_ALIGNMENTS)) * $(words $(IR_NETS)) ))
	grep '^limit ' $(BUILD)/ir_peak_liberty/ir_drop.rpt

# CHECKS
# The check runs on the layout, which must pass, on a copy with T0 turned the wrong way and on a copy in
# release 1.4's outline, which must both fail.
check-layout: $(BUILD)/place.odb
	python3 flow/check_layout.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
	    --chains $(BUILD)/scan_chains.txt --config flow/config.mk
	sed '/u_probe_path.g_bank\\\[0\\\].*fakeram/s/ FN ;/ N ;/' $(BUILD)/place.def > $(BUILD)/place_turned.def
	! cmp -s $(BUILD)/place.def $(BUILD)/place_turned.def
	! python3 flow/check_layout.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place_turned.def \
	    --chains $(BUILD)/scan_chains.txt --config flow/config.mk > $(BUILD)/check_turned.log
	grep '^FAIL  column T0 orientation' $(BUILD)/check_turned.log
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 225936 141210 ) ;/' $(BUILD)/place.def > $(BUILD)/place_wide.def
	! cmp -s $(BUILD)/place.def $(BUILD)/place_wide.def
	! python3 flow/check_layout.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place_wide.def \
	    --chains $(BUILD)/scan_chains.txt --config flow/config.mk > $(BUILD)/check_wide.log
	grep '^FAIL  die area at placement' $(BUILD)/check_wide.log

# Each mode's constraints are read on the placed design. An unconstrained endpoint, a register with no
# clock or two, a loop or a constraint that matches nothing fails the target, except behind a clock gate
# that case analysis holds shut. A copy of the functional constraints with a false path to a pin that
# does not exist must fail it, and so must a copy of the self-test constraints without ring_clk.
# CHECK_DB names the database, the placed one by default, and the logs go beside it.
CHECK_DB ?= $(BUILD)/place.odb
CHECK_LOGS = $(dir $(CHECK_DB))constraints

check-constraints: $(CHECK_DB)
	mkdir -p $(CHECK_LOGS)
	for mode in $(MODES); do \
	    MODE=$$mode CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/kmc_engine_$$mode.sdc $(LAYOUT) flow/check_constraints.tcl \
	        > $(CHECK_LOGS)/$$mode.log 2>&1 || exit 1; \
	    grep -q "^mode $$mode" $(CHECK_LOGS)/$$mode.log || exit 1; \
	    if grep -n -i -E "^Warning|not found|matches nothing" $(CHECK_LOGS)/$$mode.log; then exit 1; fi; \
	done
	{ echo 'source constraints/kmc_engine_func.sdc'; echo 'set_false_path -to [get_pins no_such_register/D]'; } \
	    > $(BUILD)/constraints_bad.sdc
	MODE=func CHECK_DB=$(CHECK_DB) CHECK_SDC=$(BUILD)/constraints_bad.sdc $(LAYOUT) flow/check_constraints.tcl \
	    > $(CHECK_LOGS)/bad.log 2>&1 || true
	grep -q -i -E "^Warning|not found|matches nothing" $(CHECK_LOGS)/bad.log
	{ echo 'source constraints/kmc_engine_bist.sdc'; echo 'delete_clock [get_clocks ring_clk]'; } \
	    > $(BUILD)/constraints_unclocked.sdc
	MODE=bist CHECK_DB=$(CHECK_DB) CHECK_SDC=$(BUILD)/constraints_unclocked.sdc $(LAYOUT) flow/check_constraints.tcl \
	    > $(CHECK_LOGS)/unclocked.log 2>&1 || true
	grep -q "^Warning: unclocked register/latch pins: u_ring_node" $(CHECK_LOGS)/unclocked.log

# CONTINUOUS INTEGRATION
# tests/ci.sh runs these targets in turn and counts them. The flow goes through placement only. The
# early sign-off and the equivalence check of the placed netlist run side by side, which keeps CI near
# 20 minutes.
CI_TARGETS = model-test function bench-gates mbist-proofs mutant-proofs place check-constraints \
    check-layout early-equivalence xcheck scan-shift

.PHONY: ci ci-list model-test function early-equivalence
early-equivalence: $(BUILD)/place.odb
	$(MAKE) --no-print-directory -j 2 early equivalence

ci:
	tests/ci.sh

ci-list:
	@echo $(CI_TARGETS)

model-test:
	python3 -m unittest discover -s model

function:
	signoff run signoff/kmc_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-function

early: $(BUILD)/place.odb
	signoff run signoff/kmc_engine.toml --early $(BUILD)/place.def

clean:
	rm -rf $(BUILD)

FORCE:

# EQUIVALENCE AND SIMULATION CHECKS
include tools/checks.mk
include tools/memory_gates.mk
include tools/timed.mk
include formal/mbist.mk
include formal/formal.mk

$(BUILD)/place.v: $(BUILD)/place.odb flow/write_netlist.tcl
	rm -f $@
	STAGE=place $(LAYOUT) flow/write_netlist.tcl > $(BUILD)/place_netlist.log 2>&1
	test -s $@

# STATIC DROP
# The drop at the specified load over the bump array at its worst alignments. Cell powers come from the
# sign-off's power report of the same layout (IR_POWER), and a missing report fails the check.
# IR_BUILD names the layout and IR_DIR the folder of the results.
IR_POWER ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv
IR_BUILD ?= $(BUILD)
IR_DIR ?= $(IR_BUILD)/ir

.PHONY: ir-check
ir-check: $(IR_BUILD)/final.def
	rm -rf $(IR_DIR)
	mkdir -p $(IR_DIR)
	test -s $(IR_POWER)
	python3 flow/bumps.py $(IR_BUILD)/final.def --pads $(IR_DIR)/pads
	IR_DEF=$(IR_BUILD)/final.def IR_POWER=$(IR_POWER) IR_PADS=$(IR_DIR)/pads IR_OUT=$(IR_DIR) \
	    openroad -no_splash -threads $(THREADS) -exit flow/ir_drop.tcl 2>&1 | tee $(IR_DIR)/ir_drop.log
	test -s $(IR_DIR)/ir_drop.rpt
