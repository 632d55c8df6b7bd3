source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/lookup.tcl

read_db $::env(BUILD)/eco.odb
set block [ord::get_db_block]
set views $::env(BUILD)/views
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners' files hold the same wires.
source $::env(FLOW_DIR)/parasitics.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# TIMING MODEL
# The functional constraints from a copy without the drivers on the inputs, which the model would
# otherwise carry in every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_DIR)/kmc_engine_func.sdc
set_propagated_clock [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib

# CORNER-FREE VIEWS
# Written once, in the slow session.
if {$corner eq "slow"} {
    write_verilog -remove_cells {TAPCELL* FILLER*} $views/$design.v

    # ABSTRACT
    # The writer follows every shape, implants included. The chip gets M1 to M8 covered whole, since
    # the block's signals fill M1 to M7 and its supply straps M8. On M9 everything but the supply pins
    # is obstructed, the narrow straps over the memories included, so the chip sees no free track there.
    set shapes_lef $::env(BUILD)/views_abstract_shapes.lef
    write_abstract_lef $shapes_lef
    set covered {M1 M2 M3 M4 M5 M6 M7 M8}
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_rect [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $dbu}
    }]]

    # M9 PIN SHAPES
    # Taken from the text as printed rather than from the database, so the obstruction meets each pin
    # at exactly the coordinates the chip will read.
    set pin_boxes {}
    set pin ""
    set input [open $shapes_lef]
    while {[gets $input line] >= 0} {
        if {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set layer ""
            continue
        }
        if {$pin eq ""} continue
        if {$line eq "  END $pin"} {
            set pin ""
            continue
        }
        regexp {^\s+LAYER (\S+) ;} $line -> layer
        if {$layer ne "M9"} continue
        if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            lappend pin_boxes [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        } elseif {[regexp {^\s+POLYGON} $line]} {
            error "views: $pin has a polygon on M9"
        }
    }
    close $input

    # M9 OBSTRUCTION
    # The die less the union of the pin shapes, in slabs between neighbouring x edges. In each slab the
    # y intervals that no pin spans stay open as rectangles until a slab without the same interval.
    set edges [list [$die xMin] [$die xMax]]
    foreach box $pin_boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    set edges [lsort -integer -unique $edges]
    set running [dict create]
    set obstruction_boxes {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans [lsort -integer -index 0 [lmap box $pin_boxes {
            lassign $box x1 y1 x2 y2
            if {$x1 > $left || $x2 < $right} continue
            list $y1 $y2
        }]]
        set free {}
        set bottom [$die yMin]
        foreach span $spans {
            lassign $span y1 y2
            if {$y1 > $bottom} { lappend free [list $bottom $y1] }
            set bottom [expr {max($bottom, $y2)}]
        }
        if {$bottom < [$die yMax]} { lappend free [list $bottom [$die yMax]] }
        dict for {interval start} $running {
            if {$interval in $free} continue
            lappend obstruction_boxes [list $start [lindex $interval 0] $left [lindex $interval 1]]
            dict unset running $interval
        }
        foreach interval $free {
            if {![dict exists $running $interval]} { dict set running $interval $left }
        }
    }
    dict for {interval start} $running {
        lappend obstruction_boxes [list $start [lindex $interval 0] [$die xMax] [lindex $interval 1]]
    }
    puts "views: M9 obstruction of [llength $obstruction_boxes] rectangles around [llength $pin_boxes] pin shapes"

    set input [open $shapes_lef]
    set output [open $views/$design.lef w]
    set in_obstruction 0
    while {[gets $input line] >= 0} {
        if {[regexp {^  OBS$} $line]} {
            set in_obstruction 1
            puts $output $line
            foreach cover $covered {
                puts $output "    LAYER $cover ;"
                puts $output "     RECT  $die_rect ;"
            }
            puts $output "    LAYER M9 ;"
            foreach box $obstruction_boxes {
                puts $output [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {double($value) / $dbu} }]]
            }
            continue
        }
        if {$in_obstruction && [regexp {^  END$} $line]} { set in_obstruction 0 }
        if {$in_obstruction} continue
        puts $output $line
    }
    close $input
    close $output

    # CHAIN ORDER
    # The chains as traced in the routed database, one block a chain, with the clock of each cell from
    # the stitch. Flops count from scan_in, and a lockup latch stands after the flop that launches into it.
    set chain_path $::env(BUILD)/views_chains_traced.txt
    source $::env(FLOW_DIR)/chains.tcl

    set clocks [dict create]
    set stitch [open $::env(BUILD)/scan_chains.txt]
    while {[gets $stitch line] >= 0} {
        if {[string match #* $line]} continue
        lassign $line chain position name clock
        dict set clocks $name $clock
    }
    close $stitch

    set traced [dict create]
    set trace [open $chain_path]
    while {[gets $trace line] >= 0} {
        if {[string match #* $line]} continue
        lassign $line chain position name cell
        if {![dict exists $clocks $name]} { error "views: $name of chain $chain is not in the stitched chains" }
        dict lappend traced $chain [list $name $cell [dict get $clocks $name]]
    }
    close $trace

    set output [open $views/${design}_scan_chains.txt w]
    puts $output "# $design scan chains as routed"
    puts $output "# Each scan flop passes its QN to the next scan input, so every flop inverts the shifted bit."
    puts $output "# A lockup latch is transparent while its clock is low and adds no shift cycle."
    dict for {chain cells} $traced {
        set flops [lsearch -all -inline -glob -index 1 $cells SDF*]
        set lockups [lsearch -all -inline -glob -index 1 $cells DLL*]
        puts $output ""
        puts $output "chain $chain"
        puts $output "scan_in scan_in\[$chain\]"
        puts $output "scan_out scan_out\[$chain\]"
        puts $output "length [llength $flops]"
        puts $output "lockups [llength $lockups]"
        set flop -1
        foreach entry $cells {
            lassign $entry name cell clock
            if {[string match DLL* $cell]} {
                puts $output "lockup $name $cell $clock after $flop"
            } else {
                puts $output "flop [incr flop] $name $cell $clock"
            }
        }
        puts $output "end"
    }
    close $output
}
