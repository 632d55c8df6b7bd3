source $::env(FLOW_DIR)/corners.tcl

# The constraints of one mode as the routed block reads them, with the port delays counted from the
# mean clock arrival of this layout.
read_db $::env(BUILD)/eco.odb
read_spef $::env(BUILD)/views/$::env(DESIGN_NAME)_slow.spef
set ::clock_tree_built 1
read_sdc constraints/kmc_engine_$::env(VIEW_MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $::env(BUILD)/views/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
