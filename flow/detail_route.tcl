source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/lookup.tcl

read_db $::env(BUILD)/global_route.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/timing_setup.tcl
set_thread_count $::env(THREADS)

# DETAILED ROUTE
detailed_route -output_drc $::env(BUILD)/route_drc.rpt -or_seed $::env(ROUTE_SEED)
puts "detailed route: [llength [$block getInsts]] instances before fill"
check_antennas -report_file $::env(BUILD)/antenna.rpt

# FILL
# Every gap in the rows gets a filler cell, so that the wells and rails run unbroken. The taps stay.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(BUILD)/route.odb
write_def $::env(BUILD)/route.def

# EXTRACTION
# One model of the rules serves both corners. The ECO stage reads the file for each scene.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/route.spef
