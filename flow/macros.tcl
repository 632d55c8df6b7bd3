# MEMORY ROW
# West to east along the north edge of the core: the table banks in facing pairs, the two count
# columns around the read-modify-write logic, and the parent tables around the walkers. Every pin edge
# faces the channel of the logic that drives it (MY puts a memory's pins on its east edge).
set row {
    T0 {u_probe_path.g_bank[0].*}                MY
    T1 {u_probe_path.g_bank[1].*}                MY
    T2 {u_probe_path.g_bank[2].*}                R0
    T3 {u_probe_path.g_bank[3].*}                R0
    CA {u_count_path.g_bank*.g_side[0].*}        MY
    CB {u_count_path.g_bank*.g_side[1].*}        R0
    P0 {u_count_path.g_walker[0].*}              MY
    P1 {u_count_path.g_walker[1].*}              R0
}

# Logic of the channel east of each column, by hierarchical name. Columns whose facing edges carry no
# pins stand a halo apart, so no rows are left between them.
set channels {
    T0 {u_probe_path.g_bank[0].*}
    T1 {u_probe_path.g_bank[1].* u_probe_path.g_bank[2].* u_probe_path.u_bucket_xbar.* u_probe_path.g_lane*.u_compare.*}
    T2 {u_probe_path.g_bank[3].*}
    T3 none
    CA {u_count_path.g_bank*}
    CB none
    P0 {u_count_path.g_walker* u_count_path.u_walk_control.*}
}

set macros [dict create]
set column_width [dict create]
set column_height [dict create]
foreach {slot pattern orient} $row {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [name_matches $pattern [hier_name $inst]]} { lappend found $inst }
    }
    if {![llength $found]} { error "macros: slot $slot matches no memory ($pattern)" }
    dict set macros $slot [lsort -command {apply {{a b} {string compare [hier_name $a] [hier_name $b]}}} $found]
    dict set column_width $slot [expr {double([[[lindex $found 0] getMaster] getWidth]) / $dbu}]
    dict set column_height $slot [expr {double([[[lindex $found 0] getMaster] getHeight]) * [llength $found] / $dbu}]
}

# SUPPLY PIN ENDS
# Where each column's M4 supply pins end on its signal pin edge, from the column's west edge, as oriented.
set pin_end [dict create]
foreach {slot pattern orient} $row {
    set master [[lindex [dict get $macros $slot] 0] getMaster]
    set from Inf
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne "M4"} continue
                set from [expr {min($from, double([$box xMin]) / $dbu)}]
            }
        }
    }
    if {$from == Inf} { error "macros: $slot has no supply pin on M4" }
    # The memories' signal pins lie on their west edge, which MY turns east.
    dict set pin_end $slot [expr {$orient eq "MY" ? [dict get $column_width $slot] - $from : $from}]
}

# An M9 strap that stands partly over a memory's supply pins at their signal pin end loses its stacks to
# them there, which left every memory of a count column with one of its two VDD straps unjoined, or puts a
# stack's M4 too near a signal pin (P1). So the columns named in MEMORY_STRAP_CLEAR_COLUMNS move west by
# sites until no strap of the grid crosses that end of their supply pins.
proc clear_of_straps {x slot pitch offset} {
    upvar pin_end pin_end core_lx core_lx site site
    if {$slot ni $::env(MEMORY_STRAP_CLEAR_COLUMNS)} { return $x }
    set step [expr {$pitch / $::env(GRID_STRAP_PAIRS)}]
    set first [expr {$core_lx + fmod($offset, $step)}]
    set reach [expr {$::env(GRID_STRAP_WIDTH) / 2.0 + $::env(MEMORY_STRAP_CLEARANCE)}]
    for {set tries 0} {$tries * $site < $step} {incr tries} {
        set edge [expr {$x + [dict get $pin_end $slot]}]
        set crossed 0
        foreach shift [list 0.0 [expr {$::env(GRID_STRAP_WIDTH) + $::env(GRID_STRAP_SPACING)}]] {
            set centre [expr {$first + $shift + floor(($edge - $first - $shift) / $step) * $step}]
            if {$edge - $centre < $reach || $centre + $step - $edge < $reach} { set crossed 1 }
        }
        if {!$crossed} { return $x }
        set x [expr {$x - $site}]
    }
    error "macros: column $slot finds no place clear of the M9 straps"
}

# A channel is as wide as its logic needs at the channel density over the height of the taller column
# beside it, and wide enough for one pair of M9 straps. The pair must stand a halo inside the ends of
# the rows, which stop a halo short of the memories: a strap over the ends of the rows found no room
# for its vias.
set halo $::env(MACRO_HALO)
set pair_width [expr {2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING)}]
set channel_width [dict create]
set slots [dict keys $column_width]
foreach {slot patterns} $channels {
    set east_slot [lindex $slots [expr {[lsearch -exact $slots $slot] + 1}]]
    set height [expr {max([dict get $column_height $slot], [dict get $column_height $east_slot])}]
    if {$patterns eq "none"} {
        dict set channel_width $slot [expr {2 * $halo}]
        continue
    }
    set area [area_um2 [cells_matching $patterns]]
    set width [expr {max(4 * $halo + $pair_width, $area / ($height * $::env(CHANNEL_DENSITY)))}]
    dict set channel_width $slot [expr {ceil($width / $site) * $site}]
    puts [format "floorplan: channel east of %s needs %.2f um for %.1f um2 of logic" $slot [dict get $channel_width $slot] $area]
}

# Columns are set from the east edge of the core westwards. Each channel with rows is widened until a
# whole pair of M9 straps fits in it, and the west band (ring node and read path) takes the rest. The
# pitch and offset of the straps are chosen near their settings to leave the widest west band.
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

proc lay_row {pitch offset} {
    upvar column_width column_width channel_width channel_width channels channels
    upvar core_lx core_lx core_ux core_ux halo halo pair_width pair_width site site pin_end pin_end
    set column_x [dict create]
    set slots [dict keys $column_width]
    set east $core_ux
    for {set index [expr {[llength $slots] - 1}]} {$index >= 0} {incr index -1} {
        set slot [lindex $slots $index]
        set x [clear_of_straps [expr {$east - [dict get $column_width $slot]}] $slot $pitch $offset]
        dict set column_x $slot $x
        if {$index == 0} break
        set neighbour [lindex $slots [expr {$index - 1}]]
        set channel_west [expr {$x - [dict get $channel_width $neighbour]}]
        if {[dict get $channels $neighbour] ne "none"} {
            # The offset names the centre of the first strap. The grid lays GRID_STRAP_PAIRS pairs in
            # each pitch, so any of them may be the channel's pair.
            set step [expr {$pitch / $::env(GRID_STRAP_PAIRS)}]
            set start [expr {$core_lx + $offset - $::env(STRAP_WIDTH) / 2.0}]
            set pair [expr {floor(($x - 2 * $halo - $pair_width - $start) / $step)}]
            set channel_west [expr {min($channel_west, $start + $pair * $step - 2 * $halo)}]
        }
        set east [expr {floor($channel_west / $site) * $site}]
    }
    return $column_x
}

set strap_pitch $::env(STRAP_PITCH)
set strap_offset $::env(STRAP_OFFSET)
# The grid's first M9 strap must stand within GRID_WEST_MAX of the core's west edge, so that the rows
# along it reach a strap of each net within a few microns.
set best -1
for {set step -6} {$step <= 6} {incr step} {
    set pitch [expr {$::env(STRAP_PITCH) + $step * 0.08}]
    if {$pitch / $::env(GRID_STRAP_PAIRS) < 2 * ($::env(GRID_STRAP_WIDTH) + $::env(GRID_STRAP_SPACING)) - 1e-6} continue
    for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + $site}]} {
        if {fmod($offset, $pitch / $::env(GRID_STRAP_PAIRS)) > $::env(GRID_WEST_MAX)} continue
        set west [dict get [lay_row $pitch $offset] T0]
        if {$west > $best + 1e-6} {
            set best $west
            set strap_pitch $pitch
            set strap_offset $offset
        }
    }
}
set column_x [lay_row $strap_pitch $strap_offset]
for {set index 1} {$index < [llength $slots]} {incr index} {
    set west_slot [lindex $slots [expr {$index - 1}]]
    set channel [expr {[dict get $column_x [lindex $slots $index]] - [dict get $column_x $west_slot] - [dict get $column_width $west_slot]}]
    puts [format "floorplan: channel east of %s %.2f um" $west_slot $channel]
}
puts [format "floorplan: M9 strap pairs at a pitch of %.2f um from %.3f um" $strap_pitch $strap_offset]
set west_width [expr {[dict get $column_x T0] - $core_lx}]
if {$west_width < $::env(WEST_MIN)} {
    error [format "macros: the row leaves %.1f um for the west band, under %s um" $west_width $::env(WEST_MIN)]
}
puts [format "floorplan: west band %.2f um" $west_width]

# Stacked memories keep a gap between them, because snapping to the M4 tracks can leave their wide
# edge shapes 32 nm apart where the technology needs 72 nm.
# place_macro puts the pins on M4 tracks, which moves a memory by up to half a track pitch, so each
# one is asked for a track pitch below its place to stay inside the core.
set track 0.048
foreach {slot pattern orient} $row {
    set top $core_uy
    foreach inst [dict get $macros $slot] {
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        place_macro -macro_name [$inst getName] -location [list [dict get $column_x $slot] [expr {$top - $height - $track}]] -orientation $orient
        $inst setPlacementStatus FIRM
        set top [expr {double([[$inst getBBox] yMin]) / $dbu - $::env(MACRO_STACK_GAP)}]
    }
}
