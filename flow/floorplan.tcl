source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/lookup.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SIZE
# Cells of the netlist as it stands after the scan swap, and the macros.
set swaps [scan_candidates $::env(SCAN_CLOCKS)]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set macro_area [area_um2 $macros]
set cell_area [area_um2 [cells_matching *]]
foreach {inst twin} $swaps {
    set old [$inst getMaster]
    set new [$db findMaster $twin]
    set cell_area [expr {$cell_area + double([$new getWidth] - [$old getWidth]) * [$old getHeight] / $dbu / $dbu}]
}

# The outline is fixed in the settings. The utilization that the netlist gives in it is reported and
# held to the starting utilization by the layout check.
set site 0.054
initialize_floorplan -site asap7sc7p5t -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "floorplan: cells %.1f um2 after the scan swap, macros %.1f um2, core %.1f um2, utilization %.1f%%, die %.3f x %.3f um" \
    $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]

# MACROS, SCAN CELLS, TAPS, GRID AND PINS
source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/scan_swap.tcl

tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
source $::env(FLOW_DIR)/pdn.tcl
check_power_grid -net VDD
check_power_grid -net VSS
source $::env(FLOW_DIR)/pins.tcl

write_db $::env(BUILD)/floorplan.odb
write_def $::env(BUILD)/floorplan.def
