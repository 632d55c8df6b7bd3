source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/lookup.tcl

set start_db $::env(ECO_START)/eco.odb
set start_spef $::env(ECO_START)/eco.spef
foreach file [list $start_db $start_spef] {
    if {![file isfile $file] || [file size $file] == 0} { error "capture eco: $file is missing or empty" }
}
read_db $start_db
set block [ord::get_db_block]
source $::env(FLOW_DIR)/timing_setup.tcl
set_thread_count $::env(THREADS)

# Worst setup and hold slack (ps) of every scene, on the parasitics given.
proc scene_slacks {spef} {
    set slacks {}
    foreach scene [sta::scenes] {
        read_spef -corner [get_name $scene] $spef
    }
    foreach scene [sta::scenes] {
        set name [get_name $scene]
        dict set slacks $name [list [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name]]
    }
    return $slacks
}

# Master, place and orientation of every instance, fill and taps included.
proc cell_places {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $places
}

set before [scene_slacks $start_spef]
set cells_before [cell_places]

# THE TEST ENABLE
# scan_mode reaches the gates through its input buffer and one OR cell, whose other input is a net of
# the scan enable tree. The buffer's input moves to that net, so the OR gives scan_en alone.
set mode_net [[$block findBTerm scan_mode] getNet]
set mode_loads [$mode_net getITerms]
if {[llength $mode_loads] != 1} { error "capture eco: scan_mode has [llength $mode_loads] loads, expected its input buffer alone" }
set buffer_input [lindex $mode_loads 0]
set buffer [$buffer_input getInst]
if {![string match BUF* [[$buffer getMaster] getName]]} { error "capture eco: scan_mode drives [$buffer getName], not a buffer" }

set buffered_net [[$buffer findITerm Y] getNet]
set or_loads [$buffered_net getITerms]
if {[llength $or_loads] != 2} { error "capture eco: the buffered scan_mode has [expr {[llength $or_loads] - 1}] loads, expected one" }
foreach iterm $or_loads {
    if {[$iterm isInputSignal]} { set or_cell [$iterm getInst] }
}
if {![string match OR2* [[$or_cell getMaster] getName]]} { error "capture eco: scan_mode reaches [$or_cell getName], not an OR cell" }
foreach pin {A B} {
    set net [[$or_cell findITerm $pin] getNet]
    if {$net ne $buffered_net} { set enable_net $net }
}

# The other input must come from the scan_en port through buffers and inverter pairs.
set net $enable_net
set inversions 0
while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "capture eco: [$net getName] has no driver" }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} { error "capture eco: [$net getName] is driven by $master, not from scan_en" }
    if {[string match INV* $master]} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
}
if {[[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
    error "capture eco: [$enable_net getName] is not scan_en"
}

# The OR's output reaches the test enable of every clock gate.
set queue [list [[$or_cell findITerm Y] getNet]]
set test_pins 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            lappend queue [[[$iterm getInst] findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            incr test_pins
        } else {
            error "capture eco: the test enable reaches [$iterm getInst] ($master), not a clock gate"
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
if {$test_pins != $gates} { error "capture eco: the test enable reaches $test_pins of $gates clock gates" }

# EDIT AND ROUTE
global_route -start_incremental
$buffer_input disconnect
$buffer_input connect $enable_net
foreach net [list $mode_net $enable_net] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(ECO_BUILD)/congestion_capture_eco.rpt
puts "capture eco: [$buffer getName]/A moved from scan_mode to [$enable_net getName], the input of\
    [$or_cell getName] beside it, so $test_pins clock gate test enables follow scan_en"

detailed_route -output_drc $::env(ECO_BUILD)/capture_eco_drc.rpt -or_seed $::env(ROUTE_SEED)
set report [open $::env(ECO_BUILD)/capture_eco_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} { error "capture eco: the router's report holds no violation the script can read" }
if {$violations} { error "capture eco: $violations routing violations left" }

if {[cell_places] ne $cells_before} { error "capture eco: a cell was added, removed, moved or resized" }
global_connect

write_db $::env(ECO_BUILD)/eco.odb
write_def $::env(ECO_BUILD)/final.def
write_verilog $::env(ECO_BUILD)/final.v
set chain_path $::env(ECO_BUILD)/scan_chains_routed.txt
source $::env(FLOW_DIR)/chains.tcl

# ROUTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_BUILD)/eco.spef
set after [scene_slacks $::env(ECO_BUILD)/eco.spef]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -through [[$or_cell findITerm Y] getNet] -format end -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

set record [open $::env(ECO_BUILD)/capture_eco.txt w]
puts $record "capture ECO of $::env(DESIGN_NAME): [$buffer getName]/A from scan_mode to [$enable_net getName]"
puts $record "clock gate test enables on scan_en: $test_pins"
puts $record ""
puts $record [format "%-11s %-7s %9s %9s" scene state setup_ps hold_ps]
foreach scene [dict keys $before] {
    foreach state {before after} {
        lassign [dict get [set $state] $scene] setup hold
        puts $record [format "%-11s %-7s %9.1f %9.1f" $scene $state $setup $hold]
    }
}
close $record
set summary [open $::env(ECO_BUILD)/capture_eco.txt]
puts [read $summary]
close $summary
