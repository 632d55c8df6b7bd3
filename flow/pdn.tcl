# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M9 pairs at a uniform pitch and narrow M8 pairs across them. Every M8 strap lies
# midway between two rails, so that every rail keeps its own via stack to each M9 strap of its net. A
# rail under an M8 strap got a single stack to it over its whole length. Stacks to the rails are one
# cut wide, so that M3 to M7 lose only a track or two under each strap. The M8 pairs fill two of every
# three rail gaps, because the west and south bands, far from the bumps at the worst alignments, draw
# their current sideways through M8.
# The M9 pairs repeat GRID_STRAP_PAIRS times in each of the floorplan's pitches. The floorplan keeps
# room for one pair of its own wider straps clear of the row ends in every channel, and the pair of the
# grid lies inside that room. The pairs between them lie over memories and row ends alike.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $::env(RAIL_STRAP_WIDTH) -spacing $::env(RAIL_STRAP_SPACING) \
    -pitch $::env(RAIL_STRAP_PITCH) -offset $::env(RAIL_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer M8 -width $::env(RAIL_STRAP_WIDTH) -spacing $::env(RAIL_STRAP_SPACING) \
    -pitch $::env(RAIL_STRAP_PITCH) -offset $::env(RAIL_STRAP_OFFSET_SECOND) -extend_to_core_ring
# The pairs start as far west as they fit, so that the cells along the west edge have a pair of their
# own and not only the one that the floorplan's first pitch places.
set grid_strap_pitch [expr {$strap_pitch / $::env(GRID_STRAP_PAIRS)}]
if {$grid_strap_pitch < 2 * ($::env(GRID_STRAP_WIDTH) + $::env(GRID_STRAP_SPACING)) - 1e-6} {
    error [format "pdn: M9 pairs %.2f um apart leave less than %.1f um between %.2f um straps" \
        $grid_strap_pitch $::env(GRID_STRAP_SPACING) $::env(GRID_STRAP_WIDTH)]
}
add_pdn_stripe -grid core -layer M9 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_STRAP_SPACING) \
    -pitch $grid_strap_pitch -offset [expr {fmod($strap_offset, $grid_strap_pitch)}] -extend_to_core_ring

# EDGE RING
# The core is narrower than four bump pitches, so straps inside it alone leave alignments of the array
# with only three bumps a rail on them. A ring of both nets in the die margin, on M8 and M9 and joined
# to the straps of both layers, takes the grid to within a micron of the die's edges.
add_pdn_ring -grid core -layers {M8 M9} -widths [list $::env(RING_WIDTH) $::env(RING_WIDTH)] \
    -spacings [list $::env(RING_SPACING) $::env(RING_SPACING)] \
    -core_offsets [list $::env(RING_OFFSET) $::env(RING_OFFSET)]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1 -min_width_layers {M3 M4 M5 M6 M7 M8}
# Wider arrays between the straps break the cut spacing of the top vias.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The core grid is built alone first. Built together with the memory grid, its M8 straps stopped at
# every memory, and the M9 straps over a column of memories were then joined to the rest of the grid
# only at the column's south end.
pdngen -skip_trim -failed_via_report $::env(BUILD)/pdn_failed_vias.txt
pdngen -reset

# MEMORY GRID
# Each memory's M4 pins get stacks to every M9 strap over them, with arrays of cuts on M5 to M7. The
# stacks of pins under an M8 strap of the other net are left out. No halo: the rows already stop short
# of the memories. The core's M9 pairs leave no room over the memories for straps of their own.
define_pdn_grid -name core_wires -existing
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} \
    -halo {0 0 0 0}
# The cut arrays of these stacks keep a pitch of 0.114 um: the default packs the V6 cuts 34 nm apart
# where the technology needs 45 nm, and V8 needs the wider pitch itself.
add_pdn_connect -grid memories -layers {M4 M9} -max_rows $::env(MEMORY_VIA_ROWS) \
    -max_columns $::env(MEMORY_VIA_COLUMNS) -min_width_layers {M8} -cut_pitch 0.114
add_pdn_connect -grid memories -layers {M8 M9} -cut_pitch 0.114
pdngen -skip_trim -failed_via_report $::env(BUILD)/pdn_failed_memory_vias.txt

# CELL AREA STRAPS
# The west band, the south band and the channels draw their current sideways through M8, so the two
# rail gaps in six that the core grid leaves empty get straps too, wherever no memory lies under them.
# pdngen lays a strap over its whole grid and cannot leave out the memories, whose stacks the straps
# would block, so these are drawn here. They keep the core grid's width and its place midway between
# rails, the gap above a VDD rail carries VDD as in the core grid, and each meets every M9 strap of its
# net with the core grid's own via between the two.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m8 [[ord::get_db_tech] findLayer M8]
set m9 [[ord::get_db_tech] findLayer M9]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strap_width [expr {round($::env(RAIL_STRAP_WIDTH) * $dbu)}]
set memory_margin [expr {round($::env(CELL_STRAP_MEMORY_MARGIN) * $dbu)}]

set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend memories [list [expr {[$box xMin] - $memory_margin}] [expr {[$box yMin] - $memory_margin}] \
        [expr {[$box xMax] + $memory_margin}] [expr {[$box yMax] + $memory_margin}]]
}

set strap_rows {}
set m9_straps {}
set strap_via NULL
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$strap_via eq "NULL" && $via ne "NULL" && [string match "via8_9_*_${strap_width}_*" [$via getName]]} {
                    set strap_via $via
                }
            } elseif {[$box getTechLayer] eq $m8 && [$box getDY] == $strap_width} {
                lappend strap_rows [expr {([$box yMin] + [$box yMax]) / 2}]
            } elseif {[$box getTechLayer] eq $m9 && [$box getDX] < [$box getDY]} {
                lappend m9_straps [list $net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box getDX] / 2}]]
            }
        }
    }
}
if {$strap_via eq "NULL"} { error "pdn: no via joins an M8 strap to an M9 strap" }
set strap_rows [lsort -unique -integer $strap_rows]

foreach net_name {VDD VSS} { set cell_wire($net_name) [odb::dbSWire_create [$block findNet $net_name] ROUTED] }
set straps 0
set vias 0
for {set gap 0} {[$core yMin] + ($gap + 1) * $row_height <= [$core yMax]} {incr gap} {
    set y [expr {[$core yMin] + $gap * $row_height + $row_height / 2}]
    if {$y in $strap_rows} continue
    set net_name [expr {$gap % 2 ? "VDD" : "VSS"}]

    set spans [list [list [$core xMin] [$core xMax]]]
    foreach memory $memories {
        lassign $memory x0 y0 x1 y1
        if {$y + $strap_width / 2 < $y0 || $y - $strap_width / 2 > $y1} continue
        set left {}
        foreach span $spans {
            lassign $span from to
            if {$x1 <= $from || $x0 >= $to} {
                lappend left $span
                continue
            }
            if {$x0 > $from} { lappend left [list $from $x0] }
            if {$x1 < $to} { lappend left [list $x1 $to] }
        }
        set spans $left
    }

    # A span that meets no M9 strap of its net would float, so it is left out.
    foreach span $spans {
        lassign $span from to
        set crossings {}
        foreach strap $m9_straps {
            lassign $strap strap_net x half_width
            if {$strap_net eq $net_name && $x - $half_width >= $from && $x + $half_width <= $to} { lappend crossings $x }
        }
        if {[llength $crossings] == 0} continue
        odb::dbSBox_create $cell_wire($net_name) $m8 $from [expr {$y - $strap_width / 2}] $to [expr {$y + $strap_width / 2}] STRIPE
        incr straps
        foreach x $crossings {
            odb::dbSBox_create $cell_wire($net_name) $strap_via $x $y STRIPE
            incr vias
        }
    }
}
puts "pdn: $straps M8 straps over the cells with $vias vias to M9"

# SECOND RAIL STACKS
# A stack of single cuts from a rail to M9 is about 75 ohm, and at the peak load it was most of the drop
# at the row ends in the channels and along the west edge. Every rail stack of the core grid gets a
# second one RAIL_STACK_OFFSET to its east under the same M9 strap, which costs M3 to M7 one more
# track there. The copy takes the stack's vias and the pads that pdngen adds around them for the
# minimum area. The stack's cut to M9 has a pad as wide as the strap, so the copy gets its own via
# there, whose M9 pad stays inside the strap.
set offset [expr {round($::env(RAIL_STACK_OFFSET) * $dbu)}]
set pad_layers [lmap layer {M3 M4 M5 M6 M7 M8} {[ord::get_db_tech] findLayer $layer}]
set stack_v8 NULL
set stacks 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set columns [dict create]
    set pads [dict create]
    set rails [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
                dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax]]
            }
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[regexp {^(VIA23|VIA34|VIA45|via5_6_|via6_7_|via7_8_|via8_9_)} [$via getName]]} {
                    dict lappend columns [$box getViaXY] $via
                }
            } elseif {[$box getTechLayer] in $pad_layers && [$box getDX] < $row_height && [$box getDY] < $row_height} {
                set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                dict lappend pads $center [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [odb::dbSWire_create $net ROUTED]
    dict for {xy column} $columns {
        if {[llength $column] != 7 || [lsearch -glob [lmap via $column {$via getName}] VIA23] < 0} continue
        lassign $xy x y

        # The copy must still land on the rail, which ends short of the memories.
        set on_rail 0
        if {[dict exists $rails $y]} {
            foreach span [dict get $rails $y] {
                lassign $span from to
                if {$x + $offset - $row_height / 4 >= $from && $x + $offset + $row_height / 4 <= $to} { set on_rail 1 }
            }
        }
        if {!$on_rail} continue
        foreach via $column {
            if {[string match via8_9_* [$via getName]]} {
                if {$stack_v8 eq "NULL"} {
                    set params [$via getViaParams]
                    $params setXTopEnclosure [$params getYTopEnclosure]
                    set stack_v8 [$block findVia rail_stack_v8]
                    if {$stack_v8 eq "NULL"} {
                        set stack_v8 [odb::dbVia_create $block rail_stack_v8]
                        $stack_v8 setViaGenerateRule [$via getViaGenerateRule]
                        $stack_v8 setViaParams $params
                    }
                }
                set via $stack_v8
            }
            odb::dbSBox_create $wire $via [expr {$x + $offset}] $y STRIPE
        }
        if {[dict exists $pads $xy]} {
            foreach pad [dict get $pads $xy] {
                lassign $pad layer x0 y0 x1 y1
                odb::dbSBox_create $wire $layer [expr {$x0 + $offset}] $y0 [expr {$x1 + $offset}] $y1 STRIPE
            }
        }
        incr stacks
    }
}
puts "pdn: $stacks second rail stacks"
