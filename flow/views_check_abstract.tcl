set views $::env(VIEWS)
set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)

foreach file [list $views/$design.lef $views/${design}_slow.lib $views/${design}_fast.lib] {
    if {![file exists $file]} { error "views: $file is missing" }
}

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "views: $design.lef holds no macro $design" }
if {[$master getType] ne "BLOCK"} { error "views: $design is a [$master getType], not a block" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views: %s.lef, block %s of %.3f x %.3f um" $design $design [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]

# Signal pins stand on the edges, M4 on west and east and M5 on south and north.
set signal_pins {}
set supply_boxes {}
set edges [dict create]
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend boxes $box }
    }
    if {$type in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne "M9"} { error "views: $name has a shape on [[$box getTechLayer] getName]" }
            lappend supply_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        puts "views: $name, [llength $boxes] straps on M9"
        continue
    }
    if {[llength $boxes] != 1} { error "views: $name has [llength $boxes] shapes" }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == 0} {
        set edge west
    } elseif {[$box xMax] == $width} {
        set edge east
    } elseif {[$box yMin] == 0} {
        set edge south
    } elseif {[$box yMax] == $height} {
        set edge north
    } else {
        error "views: $name stands off the edges"
    }
    if {($edge in {west east} && $layer ne "M4") || ($edge in {south north} && $layer ne "M5")} {
        error "views: $name on the $edge edge is on $layer"
    }
    dict incr edges $edge
    lappend signal_pins $name
}
puts "views: [llength $signal_pins] signal pins, [join [lmap {edge count} $edges { list $edge $count }] {, }]"

# M1 to M8 are covered whole.
set obstructions [dict create]
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {![dict exists $obstructions $layer] || [list 0 0 $width $height] ni [dict get $obstructions $layer]} {
        error "views: $layer is not covered whole"
    }
}
set extra [lsearch -all -inline -not -regexp [dict keys $obstructions] {^M[1-9]$}]
if {[llength $extra]} { error "views: obstructions on $extra" }
puts "views: obstructions on [join [dict keys $obstructions]], [llength [dict get $obstructions M9]] of them on M9"

# M9 COVER
# The obstruction and the supply pins must tile the die. No obstruction may overlap another or a pin,
# so their areas add up to the die's only if nothing is left open.
proc overlap_area {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other u1 v1 u2 v2
    set overlap_width [expr {min($x2, $u2) - max($x1, $u1)}]
    set overlap_height [expr {min($y2, $v2) - max($y1, $v1)}]
    expr {$overlap_width > 0 && $overlap_height > 0 ? $overlap_width * $overlap_height : 0}
}

if {![dict exists $obstructions M9]} { error "views: no obstruction on M9" }
set m9_obstructions [dict get $obstructions M9]
set block_box [list 0 0 $width $height]
set obstruction_area 0
set pin_area 0
foreach box $m9_obstructions {
    if {[overlap_area $box $block_box] != [overlap_area $box $box]} { error "views: M9 obstruction $box leaves the block" }
    incr obstruction_area [overlap_area $box $box]
}
foreach box $supply_boxes { incr pin_area [overlap_area $box $box] }
set index 0
foreach box $m9_obstructions {
    foreach other [concat [lrange $m9_obstructions [incr index] end] $supply_boxes] {
        if {[overlap_area $box $other]} { error "views: M9 obstruction $box overlaps $other" }
    }
}

set die_area [expr {$width * $height}]
set tolerance [expr {4 * ([llength $m9_obstructions] + [llength $supply_boxes])}] ;# rounding, a few dbu2 a rectangle
puts [format "views: M9 obstruction %.3f um2 and supply pins %.3f um2 cover %.3f um2 of the die's %.3f um2" \
    [expr {double($obstruction_area) / $dbu / $dbu}] [expr {double($pin_area) / $dbu / $dbu}] \
    [expr {double($obstruction_area + $pin_area) / $dbu / $dbu}] [expr {double($die_area) / $dbu / $dbu}]]
if {abs($obstruction_area + $pin_area - $die_area) > $tolerance} {
    error "views: M9 obstruction and supply pins cover [expr {$obstruction_area + $pin_area}] of the die's $die_area dbu2"
}

# Release 1.5 left this column open between the last VSS strap and the ring's east side. A strap of
# another grid pitch may stand in it, so the supply pins count as cover too.
set column [list [expr {round(200.468 * $dbu)}] 0 [expr {round(202.104 * $dbu)}] $height]
set column_covered 0
foreach box [concat $m9_obstructions $supply_boxes] { incr column_covered [overlap_area $box $column] }
if {$column_covered != [overlap_area $column $column]} { error "views: the M9 column from x 200.468 to 202.104 um is left open" }
puts "views: M9 obstruction and supply pins tile the die, the east column included"

# TIMING MODELS
# Each corner's model is read into a corner of its own, and a top with one copy of the block links
# the abstract and both models together.
define_corners slow fast
foreach corner {slow fast} {
    read_liberty -corner $corner $views/${design}_$corner.lib
    if {[get_lib_cells -quiet ${design}_$corner/$design] eq ""} { error "views: ${design}_$corner.lib holds no cell $design" }
    set clocks [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] {
        if {![get_property $pin is_clock]} continue
        get_property $pin name
    }]]
    if {$clocks ne {clk ring_clk tck}} { error "views: the $corner model has the clocks $clocks" }
    set modelled [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_property $pin name }]
    set missing [lmap name $signal_pins { if {$name in $modelled} continue; set name }]
    if {[llength $missing]} { error "views: the $corner model lacks [join $missing]" }
    puts "views: ${design}_$corner.lib, clocks [join $clocks], every pin of the abstract"
}

# ONE-COPY TOP
set buses [dict create]
foreach name $signal_pins {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict set buses $bus [expr {max($bit + 1, [dict exists $buses $bus] ? [dict get $buses $bus] : 0)}]
    } else {
        dict set buses $name 0
    }
}
set top_file $::env(CHECK_DIR)/views_top.v
set top [open $top_file w]
puts $top "module views_top ([join [dict keys $buses] {, }]);"
foreach name [dict keys $buses] {
    set direction [string tolower [[$master findMTerm [expr {[dict get $buses $name] ? "$name\[0\]" : $name}]] getIoType]]
    set range [expr {[dict get $buses $name] ? "\[[expr {[dict get $buses $name] - 1}]:0\] " : ""}]
    puts $top "  $direction $range$name;"
}
puts $top "  $design u_block ([join [lmap name [dict keys $buses] { format ".%s(%s)" $name $name }] {, }]);"
puts $top "endmodule"
close $top
read_verilog $top_file
link_design views_top

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 20000 [get_ports tck]
set_output_delay 0 -clock clk [get_ports rd_ready]
set_output_delay 0 -clock ring_clk [get_ports ring_out_valid]
set_output_delay 0 -clock tck -clock_fall [get_ports tdo]

# The fast model must launch earlier than the slow one at each output timed here.
foreach port {rd_ready ring_out_valid tdo} {
    set arrivals {}
    foreach corner {slow fast} {
        sta::redirect_string_begin
        report_checks -scenes $corner -to [get_ports $port] -format end
        set text [sta::redirect_string_end]
        if {![regexp -line "^$port \\(output\\)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> required arrival slack]} { error "views: no path to $port at $corner" }
        lappend arrivals $arrival
    }
    puts "views: $port from its clock, slow [lindex $arrivals 0], fast [lindex $arrivals 1]"
    if {[lindex $arrivals 1] >= [lindex $arrivals 0]} { error "views: the fast model is no faster at $port" }
}
puts "views: abstract and timing models passed"
