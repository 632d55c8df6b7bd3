source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/lookup.tcl
source $::env(FLOW_DIR)/scan.tcl

foreach file [list $::env(ECO_START)/eco.odb $::env(ECO_START)/eco.spef $::env(ECO_PATCH) $::env(ECO_START)/scan_chains_routed.txt] {
    if {![file isfile $file] || [file size $file] == 0} { error "functional eco: $file is missing or empty" }
}
read_db $::env(ECO_START)/eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/timing_setup.tcl
set_thread_count $::env(THREADS)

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
            if {[string match FILL* [[$inst getMaster] getName]]} continue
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

proc is_fill {inst} {
    return [string match FILLER* [[$inst getMaster] getName]]
}

set cells_routed [cell_state]
set nets_routed [net_state]
global_route -start_incremental

# NETLIST EDITS
# The edits come from comparing the routed netlist with the patched RTL's netlist. A new cell starts
# unplaced; the pins that it takes from release 1.5's cells are moved here, and the clocks, test
# enables and scan inputs of new registers are joined below.
set new_cells {}
set moved_pins {}
set clock_pins {}

# The database keeps the netlist's escapes before brackets in names, so both spellings are tried.
proc escaped {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} { set inst [$block findInst $name] }
    return $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [escaped $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL"} { error "functional eco: no net $name in the routed database" }
    return $net
}

proc eco_add_cell {name master} {
    global db block new_cells
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} { error "functional eco: no master $master" }
    if {[find_inst $name] ne "NULL"} { error "functional eco: $name exists already" }
    lappend new_cells [odb::dbInst_create $block $lib_master [escaped $name]]
}

proc eco_connect {name pin net} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "functional eco: $name has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc eco_move {name pin net} {
    global moved_pins
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "functional eco: no cell $name" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    lappend moved_pins [list $name $pin [expr {$old eq "NULL" ? "none" : [$old getName]}] [$net getName]]
    $iterm disconnect
    $iterm connect $net
}

proc eco_remove {name} {
    set inst [find_inst $name]
    if {$inst eq "NULL"} { error "functional eco: no cell $name to remove" }
    odb::dbInst_destroy $inst
}

proc eco_clock {name pin} {
    global clock_pins
    lappend clock_pins [list $name $pin]
}

source $::env(ECO_PATCH)

# Synthesis gives a new gate the smallest cell, which left 79 ps of slew at its flops; it takes the
# size that release 1.5's tree gave gates of as many flops.
foreach inst $new_cells {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster $::env(ECO_CLOCK_GATE)]
    }
}

global_connect
puts "functional eco: [llength $new_cells] cells added, [llength $moved_pins] pins moved"

# PLACEMENT
# The new registers and their clock gate (ECO_ANCHOR_CELLS) go beside the cells of ECO_ANCHOR_NEAR,
# since the compare reads the best register in the cycle of the push. Every other new cell goes to the
# middle of the placed cells that it is connected to, three passes over the new cells so that chains of
# them follow their ends.
proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set near {}
foreach inst [$block getInsts] {
    foreach pattern $::env(ECO_ANCHOR_NEAR) {
        if {[string match $pattern [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} { lappend near $inst }
    }
}
if {![llength $near]} { error "functional eco: nothing matches ECO_ANCHOR_NEAR ($::env(ECO_ANCHOR_NEAR))" }
set anchor [centre_of $near]
puts "functional eco: anchor at [format {%.1f %.1f} {*}[lmap v $anchor {expr {$v / 1000.0}}]] um beside [llength $near] cells"

set target [dict create]
foreach inst $new_cells {
    foreach pattern $::env(ECO_ANCHOR_CELLS) {
        if {[string match $pattern [$inst getName]]} { dict set target $inst $anchor }
    }
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_cells {
        set anchored 0
        foreach pattern $::env(ECO_ANCHOR_CELLS) {
            if {[string match $pattern [$inst getName]]} { set anchored 1 }
        }
        if {$anchored} continue
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst || [is_fill $peer]} continue
                if {[lsearch -exact $new_cells $peer] >= 0} {
                    if {[dict exists $target $peer]} { lappend points [dict get $target $peer] }
                } else {
                    set box [$peer getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
                }
            }
        }
        if {![llength $points]} continue
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        dict set target $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}

# Fill is taken out only where the new cells land, and put back in the gaps after routing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_removed 0
foreach inst $new_cells {
    if {![dict exists $target $inst]} { error "functional eco: no place found for [$inst getName]" }
    lassign [dict get $target $inst] x y
    set x [expr {int($x / $site_width) * $site_width}]
    set y [expr {int($y / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
# New cells that land within 4 um of each other clear one square of fill, at least 10 um wide and sized
# so that the free sites in it, about half at the densities of release 1.5, hold their area six times
# over, since the supply straps leave few places for a flop.
set groups [dict create]
foreach inst $new_cells {
    set location [$inst getLocation]
    set key [list [expr {[lindex $location 0] / 4000}] [expr {[lindex $location 1] / 4000}]]
    dict lappend groups $key $inst
}
set boxes {}
dict for {key members} $groups {
    set area 0.0
    set x 0.0
    set y 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        set x [expr {$x + [lindex [$inst getLocation] 0]}]
        set y [expr {$y + [lindex [$inst getLocation] 1]}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set half [expr {max(5.0 * [$block getDbUnitsPerMicron], sqrt(12.0 * $area) / 2 + 4 * $row_height)}]
    lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
}
foreach inst [$block getInsts] {
    if {![is_fill $inst]} continue
    set box [$inst getBBox]
    foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}

# Every cell of release 1.5 is locked, the clock tree's too, whatever its status, and gets its status
# back after legalization.
proc lock_cells {keep} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![apply $keep $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status in {LOCKED FIXED COVER NONE UNPLACED}} continue
        lappend locked [list $inst $status]
        $inst setPlacementStatus LOCKED
    }
    return $locked
}

proc unlock_cells {locked} {
    foreach entry $locked {
        lassign $entry inst status
        $inst setPlacementStatus $status
    }
}

set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set locked [lock_cells {{inst} {
    upvar #0 is_new is_new
    expr {![dict exists $is_new [$inst getName]]}
}}]
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
unlock_cells $locked
check_placement
puts "functional eco: new cells placed, $fill_removed fill cells taken out"

# CLOCKS AND TEST ENABLES
# A new clock gate hangs on the leaf net of the nearest clock gate of release 1.5, and takes its test
# enable net, so that shift opens it as it opens the others. A new register takes the test enable net
# of the nearest scan flop.
proc nearest {inst pattern {skip {}}} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e30
    foreach other [[ord::get_db_block] getInsts] {
        if {$other eq $inst || [lsearch -exact $skip $other] >= 0} continue
        if {![string match $pattern [[$other getMaster] getName]]} continue
        set other_box [$other getBBox]
        set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

foreach entry $clock_pins {
    lassign $entry name pin
    set inst [find_inst $name]
    set gate [nearest $inst ICG* $new_cells]
    [$inst findITerm $pin] connect [[$gate findITerm CLK] getNet]
    puts "functional eco: $name/$pin on [[[$gate findITerm CLK] getNet] getName] of [$gate getName]"
}
foreach inst $new_cells {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set peer [nearest $inst ICG* $new_cells]
    } elseif {[string match SDF* $master]} {
        set peer [nearest $inst SDF* $new_cells]
    } else {
        continue
    }
    set pin [$inst findITerm SE]
    if {[$pin getNet] ne "NULL"} { $pin disconnect }
    $pin connect [[$peer findITerm SE] getNet]
}

# SCAN CHAINS
# Each new register goes into the chain of the nearest scan flop that is followed by another flop on
# the same clock, right after it, so no lockup latch is needed. It takes the scan input net of the flop
# that followed, hold buffers included, and drives that flop's scan input itself. A chain takes new registers only while
# it stays within ECO_CHAIN_SPREAD of the shortest chain, which keeps the 16 chains within 2%.
set chain_of [dict create]
set next_of [dict create]
set length [dict create]
set previous ""
set chain_file [open $::env(ECO_START)/scan_chains_routed.txt]
foreach line [split [read $chain_file] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line chain position name cell
    dict incr length $chain 0
    if {[string match SDF* $cell]} { dict incr length $chain }
    if {$previous ne "" && [lindex $previous 0] == $chain} {
        dict set next_of [lindex $previous 1] [list $name $cell]
    }
    dict set chain_of $name [list $chain $cell]
    set previous [list $chain $name]
}
close $chain_file
set shortest [tcl::mathfunc::min {*}[dict values $length]]
set domains [clock_domains {clk ring_clk}]
set stitched {}
set new_flops {}
foreach inst $new_cells {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}
set new_flops [lsort -command {apply {{a b} {expr {[lindex [[$a getBBox] xMin]] - [lindex [[$b getBBox] xMin]]}}}} $new_flops]
foreach inst $new_flops {
    set box [$inst getBBox]
    set best ""
    set best_distance 1e30
    foreach other [$block getInsts] {
        set name [hier_name $other]
        if {![dict exists $chain_of $name] || ![dict exists $next_of $name]} continue
        lassign [dict get $chain_of $name] chain cell
        lassign [dict get $next_of $name] next next_cell
        if {![string match SDF* $cell] || ![string match SDF* $next_cell]} continue
        if {![dict exists $domains [$other getName]] || [dict get $domains [$other getName]] ne "clk"} continue
        if {![dict exists $domains [escaped $next]] || [dict get $domains [escaped $next]] ne "clk"} continue
        if {[dict get $length $chain] + 1 - $shortest > $::env(ECO_CHAIN_SPREAD)} continue
        set other_box [$other getBBox]
        set distance [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "functional eco: no chain can take [$inst getName]" }
    set name [hier_name $best]
    lassign [dict get $chain_of $name] chain cell
    lassign [dict get $next_of $name] next next_cell
    set next_inst [find_inst $next]
    set scan_in [$next_inst findITerm SI]
    set old_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SI] connect $old_net
    $scan_in connect [[$inst findITerm QN] getNet]
    lappend moved_pins [list $next SI [$old_net getName] [[[$inst findITerm QN] getNet] getName]]
    dict set next_of $name [list [hier_name $inst] [[$inst getMaster] getName]]
    dict set next_of [hier_name $inst] [list $next $next_cell]
    dict set chain_of [hier_name $inst] [list $chain [[$inst getMaster] getName]]
    dict set domains [$inst getName] clk
    dict incr length $chain
    lappend stitched [list [hier_name $inst] $chain $name]
}
foreach entry $stitched {
    puts "functional eco: [lindex $entry 0] into chain [lindex $entry 1] after [lindex $entry 2]"
}

# REPAIR
# The new nets are estimated from placement, and the others keep release 1.5's extraction. Each repair
# runs only where a scene misses its margin or a limit.
estimate_parasitics -placement
foreach scene [sta::scenes] {
    read_spef -corner [get_name $scene] $::env(ECO_START)/eco.spef
}
set repairs {}
set violations_before 0
foreach scene [sta::scenes] {
    incr violations_before [sta::max_slew_violation_count $scene max]
    incr violations_before [sta::max_capacitance_violation_count $scene max]
    incr violations_before [sta::max_fanout_violation_count $scene max]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Release 1.5's cells stay locked through the repairs, which then buffer and size only new cells. Hold
# is left to a round on the routed and extracted layout: on the estimates, paths of release 1.5 that the
# ECO does not touch read under the margin and took over a hundred hold buffers.
set locked [lock_cells {{inst} {
    upvar #0 is_new is_new
    expr {![dict exists $is_new [$inst getName]]}
}}]
if {$violations_before} {
    lappend repairs electrical
    repair_design
}
# Setup repair may size and buffer, but moves no cell and rebuilds no logic of release 1.5, and leaves
# the clock tree as it is.
if {[sta::worst_slack -max] < $::env(SETUP_MARGIN)} {
    lappend repairs setup
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves -skip_pin_swap -skip_remap \
        -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_placing_again
}
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
unlock_cells $locked
check_placement

# DETAILED ROUTE
# Nets whose pins changed since the given state lose their wires and are routed again. On a routed
# block the router can stop on a pin that it finds no way into, on a net that was not changed; every
# signal wire is then destroyed and the whole block routed again on the guides.
set route_seconds 0.0
set route_runs 0
set rerouted 0
proc route_changed {before} {
    global block route_seconds route_runs rerouted
    foreach {name pins} [net_state] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    global_route -end_incremental -congestion_report_file $::env(ECO_BUILD)/congestion_eco.rpt
    set start [clock milliseconds]
    incr route_runs
    if {[catch {detailed_route -output_drc $::env(ECO_BUILD)/eco_drc.rpt -or_seed $::env(ROUTE_SEED)} message]} {
        puts "functional eco: detailed route stopped ($message), every signal net is routed again"
        incr route_runs
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
        detailed_route -output_drc $::env(ECO_BUILD)/eco_drc.rpt -or_seed $::env(ROUTE_SEED)
    }
    set route_seconds [expr {$route_seconds + ([clock milliseconds] - $start) / 1000.0}]
    set report [open $::env(ECO_BUILD)/eco_drc.rpt]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^\s*violation type} $text]
    if {!$violations && [string trim $text] ne ""} { error "functional eco: $::env(ECO_BUILD)/eco_drc.rpt holds no violation the script can read" }
    return $violations
}

proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(ECO_BUILD)/$name.spef
    foreach scene [sta::scenes] {
        read_spef -corner [get_name $scene] $::env(ECO_BUILD)/$name.spef
    }
}

set violations [route_changed $nets_routed]
extract eco

# HOLD
# On the extracted routes only the paths that the ECO made miss the hold margin, since release 1.5 met
# it everywhere, so the hold buffers go where the new logic and the new chain links need them.
puts "functional eco: extracted timing before hold repair"
report_worst_slack -min -digits 1
if {[sta::worst_slack -min] < $::env(HOLD_MARGIN)} {
    lappend repairs hold
    set before_hold [net_state]
    global_route -start_incremental
    set locked [lock_cells {{inst} {
        upvar #0 is_new is_new
        expr {![dict exists $is_new [$inst getName]]}
    }}]
    unset_dont_use $::env(HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    set_dont_use $::env(HOLD_CELLS)
    detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
    unlock_cells $locked
    check_placement
    set violations [route_changed $before_hold]
}

# CHANGES
set cells_after [cell_state]
set added {}
set resized {}
set moved {}
set removed {}
dict for {name state} $cells_after {
    if {[string match FILLER* [lindex $state 0]]} continue
    if {![dict exists $cells_routed $name]} {
        lappend added [list $name [lindex $state 0]]
    } elseif {[lindex [dict get $cells_routed $name] 0] ne [lindex $state 0]} {
        lappend resized [list $name [lindex [dict get $cells_routed $name] 0] [lindex $state 0]]
    } elseif {[dict get $cells_routed $name] ne $state} {
        lappend moved $name
    }
}
dict for {name state} $cells_routed {
    if {[string match FILLER* [lindex $state 0]]} continue
    if {![dict exists $cells_after $name]} { lappend removed [list $name [lindex $state 0]] }
}
puts "functional eco: [llength $added] cells added, [llength $resized] resized, [llength $moved] moved,\
    [llength $removed] removed, $rerouted nets routed again"

# FILL
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
global_connect
check_placement
set fill_added 0
foreach inst [$block getInsts] {
    if {[string match ECOFILL_* [$inst getName]]} { incr fill_added }
}

set ::env(BUILD) $::env(ECO_BUILD)
write_db $::env(ECO_BUILD)/eco.odb
write_def $::env(ECO_BUILD)/final.def
write_verilog $::env(ECO_BUILD)/final.v
set chain_path $::env(ECO_BUILD)/scan_chains_routed.txt
source $::env(FLOW_DIR)/chains.tcl

# The chain order with each cell's clock, as the scan checks read it.
set domains [clock_domains {clk ring_clk}]
set routed_chains [open $chain_path]
set clocked_chains [open $::env(ECO_BUILD)/scan_chains.txt w]
puts $clocked_chains "# chain position instance clock"
foreach line [split [read $routed_chains] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line chain position name cell
    if {![dict exists $domains [escaped $name]]} { error "functional eco: $name in chain $chain has no clock" }
    puts $clocked_chains "$chain $position $name [dict get $domains [escaped $name]]"
}
close $routed_chains
close $clocked_chains

# ROUTED TIMING
extract eco
puts "functional eco: extracted timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set stage eco
source $::env(FLOW_DIR)/clock_report.tcl

# CHANGE RECORD
set record [open $::env(ECO_BUILD)/eco_changes.txt w]
puts $record "functional ECO of $::env(DESIGN_NAME) on release 1.5's routed database"
puts $record ""
puts $record [format "%-26s %s" "repairs run" [expr {[llength $repairs] ? [join $repairs {, }] : "none"}]]
puts $record [format "%-26s %6d" "cells added" [llength $added]]
puts $record [format "%-26s %6d" "cells resized" [llength $resized]]
puts $record [format "%-26s %6d" "cells moved" [llength $moved]]
puts $record [format "%-26s %6d" "cells removed" [llength $removed]]
puts $record [format "%-26s %6d" "pins moved" [llength $moved_pins]]
puts $record [format "%-26s %6d" "nets rerouted" $rerouted]
puts $record [format "%-26s %6d removed, %d added" "fill" $fill_removed $fill_added]
puts $record [format "%-26s %6d" "detailed route runs" $route_runs]
puts $record [format "%-26s %6.1f s, %d violations left" "detailed route" $route_seconds $violations]
puts $record ""
foreach entry [lsort $added] { puts $record "added    [lindex $entry 1] [lindex $entry 0]" }
foreach entry [lsort $resized] { puts $record "resized  [lindex $entry 0] [lindex $entry 1] -> [lindex $entry 2]" }
foreach name [lsort $moved] { puts $record "moved    $name" }
foreach entry [lsort $removed] { puts $record "removed  [lindex $entry 1] [lindex $entry 0]" }
foreach entry $moved_pins { puts $record "pin      [lindex $entry 0]/[lindex $entry 1] [lindex $entry 2] -> [lindex $entry 3]" }
foreach entry $stitched { puts $record "chain    [lindex $entry 0] into chain [lindex $entry 1] after [lindex $entry 2]" }
close $record
if {$violations} { error "functional eco: $violations routing violations left, see $::env(ECO_BUILD)/eco_drc.rpt" }
