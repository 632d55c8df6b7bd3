source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/timing_classes.tcl

read_db $::env(BUILD)/place.odb
read_sdc constraints/kmc_engine_$::env(MODE).sdc
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement

# TIMING
# Ideal clocks before the tree, at the slow corner with the derates and uncertainty of the constraints.
puts "mode $::env(MODE)"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 2 -sort_by_slack -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance
if {$::env(MODE) eq "func"} {
    report_timing_classes "placement, ideal clocks" $::env(CLASS_SLACK) $::env(BUILD)/classes_place.txt
}
