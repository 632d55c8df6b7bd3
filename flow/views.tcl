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
    # the block's signals fill M1 to M7 and its supply straps M8, and on M9 the narrow straps over the
    # memories, which are no bump site. VDD and VSS keep the full-height M9 straps as their pins.
    set shapes_lef $::env(BUILD)/views_abstract_shapes.lef
    write_abstract_lef $shapes_lef
    set covered {M1 M2 M3 M4 M5 M6 M7 M8}
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_rect [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
        expr {double($value) / $dbu}
    }]]

    set input [open $shapes_lef]
    set output [open $views/$design.lef w]
    set in_obstruction 0
    set layer ""
    while {[gets $input line] >= 0} {
        if {[regexp {^  OBS$} $line]} {
            set in_obstruction 1
            puts $output $line
            foreach cover $covered {
                puts $output "    LAYER $cover ;"
                puts $output "     RECT  $die_rect ;"
            }
            continue
        }
        if {$in_obstruction && [regexp {^  END$} $line]} { set in_obstruction 0 }
        if {$in_obstruction} {
            if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
                if {$layer eq "M9"} { puts $output $line }
            } elseif {$layer eq "M9"} {
                puts $output $line
            }
            continue
        }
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
