source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/lookup.tcl
source $::env(FLOW_DIR)/timing_classes.tcl

read_db $::env(BUILD)/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_sdc constraints/kmc_engine_func.sdc
source $::env(FLOW_DIR)/parasitics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(MIN_CLOCK_LAYER)

# The test controls are freed as in placement.
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins {u_mbist.bist_select_reg*/QN}]

# PORT BUFFERS
# Every port that switches meets a buffer of its own, placed at the pin.
buffer_ports -inputs -outputs
detailed_placement

# TREES
# The memories are sinks of the register tree, asked to come MEMORY_CLOCK_ADVANCE early by a latency
# on their clock pins, which the tree builder of the layout tool builds as skew (CTS_ARGS). That
# covers most of their hold time without hold buffers on their inputs. The latency is taken off after
# the tree, so that only the built skew is timed. Each memory clock pin has a clock gate of its own in
# front, and the tree builder carries the latency back through it.
set memory_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} continue
        lappend memory_pins "[hier_name $inst]/[[$iterm getMTerm] getName]"
    }
}
set_clock_latency -$::env(MEMORY_CLOCK_ADVANCE) [get_pins $memory_pins]
puts "cts: [llength $memory_pins] memory clock pins advanced by $::env(MEMORY_CLOCK_ADVANCE) ps"
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr half {*}$::env(CTS_ARGS)
unset_clock_latency [get_pins $memory_pins]
report_cts -out_file $::env(BUILD)/cts_report.txt

# Repair can hang loads back on a port's net beside the port's buffer (res_ready in run 037), so every
# net of a port other than the clocks is kept as it is from here on.
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk ring_clk tck} || [$bterm getSigType] in {POWER GROUND}} continue
    set port_net [$bterm getNet]
    if {$port_net ne "NULL"} { $port_net setDoNotTouch 1 }
}

# PORT BUDGETS
# The constraints are read again now that the tree exists, so that every port delay counts from the
# mean clock arrival at the registers.
source $::env(FLOW_DIR)/timing_setup.tcl
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_timing_classes "after the tree, before repair" $::env(CLASS_SLACK) $::env(BUILD)/classes_cts_before.txt

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before [llength [$block getInsts]]
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
check_placement
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_timing_classes "after the tree and repair" $::env(CLASS_SLACK) $::env(BUILD)/classes_cts_after.txt
set stage cts
source $::env(FLOW_DIR)/clock_report.tcl

write_db $::env(BUILD)/cts.odb
write_def $::env(BUILD)/cts.def
