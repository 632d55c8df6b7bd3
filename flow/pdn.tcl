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
    -pitch $::env(RAIL_STRAP_PITCH) -offset $::env(RAIL_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width $::env(RAIL_STRAP_WIDTH) -spacing $::env(RAIL_STRAP_SPACING) \
    -pitch $::env(RAIL_STRAP_PITCH) -offset $::env(RAIL_STRAP_OFFSET_SECOND)
add_pdn_stripe -grid core -layer M9 -width $::env(GRID_STRAP_WIDTH) -spacing $::env(GRID_STRAP_SPACING) \
    -pitch [expr {$strap_pitch / $::env(GRID_STRAP_PAIRS)}] -offset $strap_offset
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
