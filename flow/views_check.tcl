# The kit's Liberty warns of timing groups on output pins and of arcs that its SS and FF files do not
# share, and the memories' one view is read at both corners. None of it concerns the views.
suppress_msg 1212 1111 1140

set views $::env(VIEWS)
set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set mode $::env(CHECK_MODE)
set sdc_file $::env(CHECK_SDC)

# Runs one reading command and fails on any warning or error it prints.
proc checked {step args} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $args} result]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { error "views: $step failed: $result" }
    if {[regexp -line {^(Warning|Error).*$} $text found]} { error "views: $step: $found" }
    puts "views: $step"
    return $result
}

foreach file [list $views/$design.v $views/${design}_slow.spef $views/${design}_fast.spef $sdc_file] {
    if {![file exists $file]} { error "views: $file is missing" }
}

# CELL AND MEMORY VIEWS
set corners {slow SS fast FF}
define_corners {*}[dict keys $corners]
foreach {corner process} $corners {
    foreach vt {L R SL} {
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_*.lib.gz]] 0]
        }
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_*.lib]] 0]
    }
    foreach macro $::env(MACRO_NAMES) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}

# NETLIST
checked "read $design.v" read_verilog $views/$design.v
checked "linked $design" link_design $design
set cells [get_cells *]
set memories 0
foreach cell $cells {
    if {[get_property $cell ref_name] in $::env(MACRO_NAMES)} { incr memories }
}
puts "views: $design has [llength $cells] instances, $memories of them memories"
if {$memories != 14} { error "views: $memories memories in the netlist, expected 14" }

# CHAIN ORDER
set chains [open $views/${design}_scan_chains.txt]
set flops 0
set lockups 0
while {[gets $chains line] >= 0} {
    if {[regexp {^flop \d+ (\S+) (\S+) } $line -> name cell]} {
        incr flops
    } elseif {[regexp {^lockup (\S+) (\S+) } $line -> name cell]} {
        incr lockups
    } else {
        continue
    }
    set instance [get_cells -quiet $name]
    if {$instance eq "" || [get_property $instance ref_name] ne $cell} { error "views: chain cell $name ($cell) is not in the netlist" }
}
close $chains
puts "views: chain order names $flops scan flops and $lockups lockup latches of the netlist"

# PARASITICS
# Extraction writes no net for an output pin that drives nothing (the full adders' CON), so only
# drivers with loads must be annotated.
foreach corner [dict keys $corners] {
    checked "read ${design}_$corner.spef" read_spef -corner $corner $views/${design}_$corner.spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+/\S+)$} $line -> pin_name]} continue
    set pin [get_pins $pin_name]
    incr unannotated
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        incr unloaded
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} { incr unloaded }
}
puts "views: $unannotated drivers without parasitics, $unloaded of them without loads"
if {$unannotated != $unloaded} { error "views: [expr {$unannotated - $unloaded}] loaded drivers have no parasitics" }

# CONSTRAINTS
# A hand-off SDC must stand alone, without another file, a variable or a procedure of the flow.
set input [open $sdc_file]
set text [read $input]
close $input
if {[regexp -line {^\s*(source|proc|namespace|package|set)\s.*$|at_mean_arrival|mean_clock_arrival} $text found]} {
    error "views: [file tail $sdc_file] is not plain SDC: $found"
}
checked "applied [file tail $sdc_file]" read_sdc $sdc_file

# TIMING
foreach corner [dict keys $corners] {
    report_checks -scenes $corner -path_delay min_max -format slack_only -digits 1
}
puts "views: mode $mode passed"
