source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/lookup.tcl

foreach file [list $::env(BUILD)/route.odb $::env(BUILD)/route.spef] {
    if {![file isfile $file] || [file size $file] == 0} { error "eco: $file is missing or empty" }
}
read_db $::env(BUILD)/route.odb
set block [ord::get_db_block]
source $::env(FLOW_DIR)/timing_setup.tcl
set_thread_count $::env(THREADS)

# EXTRACTED PARASITICS
# The extraction is read for every scene by name, those of the shift mode too. A scene left out is
# timed without wires: with the shift scenes left out, their hold read -14.3 ps against 10.3.
proc read_extraction {spef} {
    foreach scene [sta::scenes] {
        read_spef -corner [get_name $scene] $spef
    }
}

# Worst setup and hold slack (ps) and the counts of slew, capacitance and fanout violations of each scene.
proc timing_figures {} {
    set figures {}
    foreach scene [sta::scenes] {
        set name [get_name $scene]
        dict set figures $name [list [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name] \
            [sta::max_slew_violation_count $scene max] [sta::max_capacitance_violation_count $scene max] \
            [sta::max_fanout_violation_count $scene max]]
    }
    return $figures
}

read_extraction $::env(BUILD)/route.spef
set before [timing_figures]
puts "eco: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CELLS AND NETS AS ROUTED
# A net counts as changed when a pin joins or leaves it, when one of its cells is new, resized or moved,
# or when it lost its wires. Supply nets are left to global_connect.
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {} {
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [list [expr {[$net getWire] ne "NULL"}] {*}[lsort $pins]]
    }
    return $state
}

remove_fillers
set cells_routed [cell_state]
set nets_routed [net_state]

# REPAIR
# Each repair runs only where some scene misses its margin or a limit, so that a layout that meets
# them is kept as routed. Hold repair would otherwise also pad ends that meet the margin narrowly.
set limits_missed 0
dict for {scene figures} $before {
    incr limits_missed [tcl::mathop::+ {*}[lrange $figures 2 end]]
}
set repairs {}
global_route -start_incremental
if {$limits_missed} {
    lappend repairs electrical
    repair_design
}
if {[sta::worst_slack -max] < $::env(SETUP_MARGIN)} {
    lappend repairs setup
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
}
if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
    lappend repairs hold
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
}

# PLACEMENT OF THE CHANGES
# Cells that kept their master and place are locked, so that legalization moves only the new and
# resized ones, and are released afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_routed $name]} continue
    if {[dict get $cells_routed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

set cells_repaired [cell_state]
set added {}
set resized 0
set moved 0
dict for {name state} $cells_repaired {
    if {![dict exists $cells_routed $name]} {
        dict incr added [lindex $state 0]
    } elseif {[lindex [dict get $cells_routed $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $cells_routed $name] ne $state} {
        incr moved
    }
}
set removed 0
dict for {name state} $cells_routed {
    if {![dict exists $cells_repaired $name]} { incr removed }
}

# ROUTES OF THE CHANGED NETS
set rerouted 0
dict for {name pins} [net_state] {
    if {[dict exists $nets_routed $name] && [dict get $nets_routed $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
set changes [expr {[dict size $added] + $resized + $moved + $removed + $rerouted}]
if {$changes} {
    puts "eco: repairs of [join $repairs {, }]: [tcl::mathop::+ 0 {*}[dict values $added]] cells added, $resized resized,\
        $moved moved, $removed removed, $rerouted nets to route again"
} elseif {[llength $repairs]} {
    puts "eco: repairs of [join $repairs {, }] changed nothing"
} else {
    puts "eco: every scene meets the margins and limits, nothing to repair and nothing changed"
}
global_route -end_incremental -congestion_report_file $::env(BUILD)/congestion_eco.rpt

# DETAILED ROUTE
# Only the nets without wires are routed. On a routed block the router can stop on a pin that it finds
# no way into, on a net that was not changed. Every signal wire is then destroyed and the whole block
# routed again on the guides, which costs about a full route.
set route_start [clock milliseconds]
set route_runs 0
if {$changes} {
    incr route_runs
    if {[catch {detailed_route -output_drc $::env(BUILD)/eco_drc.rpt -or_seed $::env(ROUTE_SEED)} message]} {
        puts "eco: detailed route stopped ($message), every signal net is routed again"
        incr route_runs
        set rerouted 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
        detailed_route -output_drc $::env(BUILD)/eco_drc.rpt -or_seed $::env(ROUTE_SEED)
    }
    set report [open $::env(BUILD)/eco_drc.rpt]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^\s*violation type} $text]
    if {!$violations && [string trim $text] ne ""} { error "eco: $::env(BUILD)/eco_drc.rpt holds no violation the script can read" }
} else {
    set violations 0
}
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(BUILD)/eco.odb
write_def $::env(BUILD)/final.def
write_verilog $::env(BUILD)/final.v
set chain_path $::env(BUILD)/scan_chains_routed.txt
source $::env(FLOW_DIR)/chains.tcl

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD)/eco.spef
read_extraction $::env(BUILD)/eco.spef
set after [timing_figures]
puts "eco: extracted timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set stage eco
source $::env(FLOW_DIR)/clock_report.tcl

# CHANGE RECORD
set record [open $::env(BUILD)/eco_changes.txt w]
puts $record "ECO of $::env(DESIGN_NAME) on route.odb, setup margin $::env(SETUP_MARGIN) ps, hold margin $::env(HOLD_MARGIN) ps"
puts $record ""
puts $record [format "%-26s %s" "repairs run" [expr {[llength $repairs] ? [join $repairs {, }] : "none"}]]
if {!$changes} {
    puts $record "no changes, the routed layout was kept"
} else {
    puts $record [format "%-26s %6s" "cells added" [tcl::mathop::+ 0 {*}[dict values $added]]]
    foreach master [lsort [dict keys $added]] {
        puts $record [format "  %-24s %6d" $master [dict get $added $master]]
    }
    puts $record [format "%-26s %6d" "cells resized" $resized]
    puts $record [format "%-26s %6d" "cells moved" $moved]
    puts $record [format "%-26s %6d" "cells removed" $removed]
    puts $record [format "%-26s %6d" "nets rerouted" $rerouted]
    puts $record [format "%-26s %6.1f s, %d violations left" "detailed route" $route_seconds $violations]
    if {$route_runs > 1} { puts $record "  stopped once, then every signal net was routed again" }
}
puts $record ""
puts $record [format "%-11s %-7s %9s %9s %6s %12s %7s" scene state setup_ps hold_ps slew capacitance fanout]
foreach scene [dict keys $before] {
    foreach state {before after} {
        lassign [dict get [set $state] $scene] setup hold slew capacitance fanout
        puts $record [format "%-11s %-7s %9.1f %9.1f %6d %12d %7d" $scene $state $setup $hold $slew $capacitance $fanout]
    }
}
close $record

set summary [open $::env(BUILD)/eco_changes.txt]
puts [read $summary]
close $summary
if {$violations} { error "eco: $violations routing violations left, see $::env(BUILD)/eco_drc.rpt" }
