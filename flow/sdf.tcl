# The kit warns of timing groups on output pins.
suppress_msg 1212

set platform $::env(PLATFORM_DIR)
set process $::env(SDF_CORNER)
set netlist $::env(SDF_NETLIST)
set spef $::env(SDF_SPEF)
set sdf $::env(SDF_FILE)
foreach file [list $netlist $spef] {
    if {![file exists $file]} { error "sdf: $file is missing" }
}

# LIBRARIES
# One corner a session, because with several corners loaded the written delays mix.
foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]] 0]
    }
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_*.lib]] 0]
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# NETLIST AND CONSTRAINTS
# The functional constraints give the drivers, loads and clocks. The test controls are freed as in the
# layout, so that the scan paths keep their delays.
read_verilog $netlist
link_design $::env(DESIGN_NAME)
set ::clock_tree_built 1
read_sdc constraints/kmc_engine_func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_case_analysis [get_pins {u_mbist.bist_select_reg*/QN}]
set_propagated_clock [all_clocks]

# PARASITICS
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# A driver without parasitics is accepted only where nothing loads its net.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match {Found *} $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "sdf: unannotated driver $name not found"
    }
    set loads 0
    if {$net ni {"" NULL}} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    }
    if {$loads > 0} { error "sdf: $name drives $loads pins without parasitics" }
    incr unloaded
}
puts "sdf: $unloaded drivers without parasitics, none of them loaded"

# DELAYS
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_sdf -no_timestamp -digits 4 $sdf

# Every instance must have its entry, except cells without timing arcs (the tie cells).
set masters [dict create]
foreach cell [get_cells *] { dict incr masters [get_property $cell ref_name] }
set timed 0
set untimed {}
dict for {master count} $masters {
    set edges [get_timing_edges -of_objects [get_lib_cells */$master]]
    if {[llength [lsearch -all -inline -not -exact $edges {}]]} {
        incr timed $count
    } else {
        lappend untimed "$master $count"
    }
}
set written [expr {[exec grep -c {^ *(CELLTYPE } $sdf] - 1}]
if {$written != $timed} { error "sdf: $written instances in $sdf, $timed with timing arcs in the netlist" }
puts "sdf: $process delays of $written instances written to $sdf, without timing arcs: [join $untimed {, }]"
