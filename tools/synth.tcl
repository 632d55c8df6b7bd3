# LIBRARIES
set platform $env(PLATFORM_DIR)
foreach vt {L R SL} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz] 0]
    }
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_*.lib] 0]
}
foreach macro $env(MACRO_NAMES) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $env(MACRO_NAMES) {
    read_lef $platform/lef/$macro.lef
}
set_dont_use $env(DONT_USE_CELLS)
set_thread_count $env(THREADS)

# DESIGN
set sources {}
set list [open $env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $list
read_rtl -top $env(DESIGN_NAME) -parameter LANES=$env(LANES) {*}$sources

# Registers that are constant or equal from reset stay, so that every register of the RTL has its cell,
# and none stores its complement, so that equivalence and the scan chains see the RTL's values.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules are kept for their names alone: logic is optimized across them, and the netlist is written flat
# with every cell under its module's path, so that the floorplan can find the logic of each unit.
set_keep_hierarchy -all -across

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)

# Enables of register groups become clock gates of the kit's gate cell. The test enable that the cell
# leaves tied is joined to the scan enable by the floorplan.
set_clock_gating -cells $env(CLOCK_GATE_CELL) -min_bits $env(CLOCK_GATE_MIN_BITS) -max_bits $env(CLOCK_GATE_MAX_BITS)

# The stages guide the equivalence check. Those of an earlier run go first, so that none is taken for
# this run's.
file delete -force $env(SYNTH_DIR)/stages
synthesize -stages $env(SYNTH_DIR)/stages

# RESULTS
set out $env(SYNTH_DIR)
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist -flat -paths $out/synth.v
