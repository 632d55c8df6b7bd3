# LAYOUT
# No Liberty is read. With the flow's Liberty loaded, the solver gave a drop 17 times larger on the
# same layout, loads and feed points than without it.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $::env(MACRO_NAMES) { read_lef $platform/lef/$macro.lef }
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# RESISTANCE
# The platform's RC script gives kOhm per um at minimum width and kOhm per cut. It is read as text,
# since its commands need the units that Liberty sets. M8 and M9 have no value there and get
# 0.01 kOhm/um, above the extraction rules' 8.4e-3 and 8.9e-3.
set rc [open $platform/setRC.tcl]
set layer_rc [dict create M8 0.01 M9 0.01]
while {[gets $rc line] >= 0} {
    if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
        dict set layer_rc $layer $kohms
    }
}
close $rc
dict for {layer kohms} $layer_rc {
    set tech_layer [$tech findLayer $layer]
    if {[$tech_layer getType] eq "CUT"} {
        $tech_layer setResistance [expr {$kohms * 1e3}]
    } else {
        $tech_layer setResistance [expr {$kohms * 1e3 * [$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
    }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    if {[[$tech findLayer $layer] getResistance] <= 0} { error "ir_drop: $layer has no resistance" }
}

# LOAD
# Cells draw the workload's power times the scale. A cell that the power table does not name (repair
# can rename cells between runs) draws the mean of its master in the table, or the table's mean power
# per area where the master is not in it. Memories draw their specified power times the scale, in
# place of their Liberty power, or their power in the table where IR_MEMORY_MW gives "table".
set scale $::env(IR_SCALE)
set memory_mw [dict create {*}$::env(IR_MEMORY_MW)]

# Cells whose name matches a pattern of IR_CELL_SCALE draw that many times their power in the table, for
# a unit that is busy in only part of the table's window.
set cell_scale {}
if {[info exists ::env(IR_CELL_SCALE)]} { set cell_scale $::env(IR_CELL_SCALE) }
set scaled_count 0
set scaled_before 0.0
set scaled_after 0.0
set table [open $::env(IR_POWER)]
set header [split [gets $table] \t]
set name_column [lsearch -exact $header instance]
set cell_column [lsearch -exact $header cell]
set watts_column [lsearch -exact $header total_w]
if {$name_column < 0 || $cell_column < 0 || $watts_column < 0} {
    error "ir_drop: $::env(IR_POWER) has no instance, cell and total_w columns"
}
set watts [dict create]
set master_sum [dict create]
set master_count [dict create]
while {[gets $table line] >= 0} {
    set fields [split $line \t]
    set cell [lindex $fields $cell_column]
    set power [lindex $fields $watts_column]
    dict set watts [lindex $fields $name_column] $power
    dict incr master_count $cell
    if {![dict exists $master_sum $cell]} { dict set master_sum $cell 0.0 }
    dict set master_sum $cell [expr {[dict get $master_sum $cell] + $power}]
}
close $table

set dbu [$block getDbUnitsPerMicron]
set table_power 0.0
set table_area 0.0
dict for {cell count} $master_count {
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL" || [$master isBlock]} continue
    set table_power [expr {$table_power + [dict get $master_sum $cell]}]
    set table_area [expr {$table_area + $count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set density [expr {$table_power / $table_area}]

set total 0.0
set memory_total 0.0
set matched 0
set estimated 0
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        if {![dict exists $memory_mw $cell]} { error "ir_drop: no power given for memory $cell" }
        if {[dict get $memory_mw $cell] eq "table"} {
            set name [string map {\\ {}} [$inst getName]]
            if {![dict exists $watts $name]} { error "ir_drop: the power table has no memory $name" }
            set power [expr {[dict get $watts $name] * $scale}]
        } else {
            set power [expr {[dict get $memory_mw $cell] * 1e-3 * $scale}]
        }
        set memory_total [expr {$memory_total + $power}]
    } else {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $watts $name]} {
            set power [expr {[dict get $watts $name] * $scale}]
            if {[dict get $watts $name] > 0} { incr matched }
        } elseif {[dict exists $master_count $cell]} {
            set power [expr {[dict get $master_sum $cell] / [dict get $master_count $cell] * $scale}]
            if {$power > 0} { incr estimated }
        } else {
            set power [expr {$density * [$master getWidth] * [$master getHeight] / $dbu / $dbu * $scale}]
            incr missing
        }
        foreach {pattern factor} $cell_scale {
            if {[string match $pattern $name]} {
                incr scaled_count
                set scaled_before [expr {$scaled_before + $power}]
                set power [expr {$power * $factor}]
                set scaled_after [expr {$scaled_after + $power}]
                break
            }
        }
    }
    psm::set_inst_power $inst [sta::cmd_scene] $power
    set total [expr {$total + $power}]
}
puts [format "ir_drop: %.2f mW in all, %.2f mW of it in memories; %d cells by name, %d by their master's mean, %d by area" \
    [expr {$total * 1e3}] [expr {$memory_total * 1e3}] $matched $estimated $missing]
if {[llength $cell_scale]} {
    if {$scaled_count == 0} { error "ir_drop: no cell matches IR_CELL_SCALE" }
    puts [format "ir_drop: %d cells scaled from %.3f to %.3f mW" $scaled_count [expr {$scaled_before * 1e3}] [expr {$scaled_after * 1e3}]]
}
if {$matched < 0.9 * ($matched + $estimated + $missing)} {
    error "ir_drop: the power table names under 90% of the powered cells, so it is of another layout"
}

# FEED
# The solver feeds a net at its pins. The grid's own pins on M9 become plain wires, and each analysis
# gives the net one pin whose shapes are the strips of its straps under the pads.
foreach net_name $::env(IR_NETS) {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    if {[llength [$net getBTerms]] == 0} { odb::dbBTerm_create $net $net_name }
}

proc feed_at_pads {net_name path} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set term [lindex [[$block findNet $net_name] getBTerms] 0]
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    set pads [open $path]
    set count 0
    while {[gets $pads line] >= 0} {
        lassign $line layer x1 y1 x2 y2
        odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        incr count
    }
    close $pads
    if {$count == 0} { error "ir_drop: $path names no pad" }
    $pin setPlacementStatus FIRM
}

# ANALYSIS
# The worst pin voltage of each net at each alignment is read from the voltage file.
set supply $::env(IR_SUPPLY)
set limit [expr {$supply * $::env(IR_LIMIT_PCT) / 100.0}]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set report [open $::env(IR_OUT)/ir_drop.rpt w]
puts $report [format "%-16s %-4s %10s %8s  %s" alignment net drop_mv drop_pct "worst pin"]
set failed 0
foreach alignment $::env(IR_ALIGNMENTS) {
    foreach net $::env(IR_NETS) {
        set stem $::env(IR_OUT)/$alignment.$net
        file delete -force $stem.voltage.csv
        feed_at_pads $net $::env(IR_PADS)/$alignment.$net.pads
        analyze_power_grid -net $net -source_type FULL -voltage_file $stem.voltage.csv
        if {![file exists $stem.voltage.csv]} { error "ir_drop: no voltage file for $net at $alignment" }
        set voltages [open $stem.voltage.csv]
        gets $voltages
        set drop -1.0
        set where ""
        while {[gets $voltages line] >= 0} {
            lassign [split $line ,] inst terminal layer x y volts
            set pin_drop [expr {$net eq "VSS" ? $volts : $supply - $volts}]
            if {$pin_drop > $drop} {
                set drop $pin_drop
                set where "[string map {\\ {}} $inst] ($x, $y)"
            }
        }
        close $voltages
        if {$drop < 0} { error "ir_drop: the voltage file for $net at $alignment holds no pin" }
        set verdict [expr {$drop > $limit ? "FAIL" : "pass"}]
        if {$drop > $limit} { incr failed }
        set line [format "%-16s %-4s %10.2f %8.2f  %s  %s" $alignment $net [expr {$drop * 1e3}] \
            [expr {$drop / $supply * 100}] $where $verdict]
        puts $report $line
        puts "ir_drop: $line"
    }
}
puts $report [format "limit %.2f mV (%s%% of %s V), %d of %d over it" [expr {$limit * 1e3}] $::env(IR_LIMIT_PCT) \
    $supply $failed [expr {[llength $::env(IR_ALIGNMENTS)] * [llength $::env(IR_NETS)]}]]
close $report
if {$failed} { error "ir_drop: $failed drops over the limit" }
