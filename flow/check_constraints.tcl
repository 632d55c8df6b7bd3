source $::env(FLOW_DIR)/libraries.tcl

read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
puts "mode $::env(MODE)"

# CLOCK GATES SHUT BY CASE ANALYSIS
# In bist mode the select register holds the ring bridge's command gates shut, so the registers behind
# them take no clock and start no path. They and the endpoints that only they feed are left out below.
set stopped [dict create]
foreach inst [get_cells -hierarchical *] {
    if {![string match ICG* [get_property $inst ref_name]]} continue
    set held 1
    foreach pin {ENA SE} {
        if {[sta::pin_sim_logic_value [get_pins -of_objects $inst -filter "lib_pin_name == $pin"]] ne "0"} { set held 0 }
    }
    if {!$held} continue
    set queue [get_nets -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            dict set stopped [get_full_name $cell] 1
            if {[regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
                lappend queue {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    puts "clock gate [get_full_name $inst] is shut in this mode"
}

# CONSTRAINT CHECKS
# Unconstrained endpoints, unclocked registers, clocks on one register, loops and generated clocks
# are listed for the Makefile, which fails on any warning in this report. Missing input delays are
# left out: trst_n has none on purpose, as a bounded asynchronous input.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [sta::redirect_string_end]

set excused 0
set section ""
foreach line [split $report "\n"] {
    if {[regexp {^Warning: There are \d+ (.*)\.$} $line -> section]} continue
    if {[regexp {^  (\S+)$} $line -> name] && $section in {"unclocked register/latch pins" "unconstrained endpoints"}} {
        set pin [get_pins $name]
        set quiet [dict exists $stopped [get_full_name [get_cells -of_objects $pin]]]
        if {!$quiet && $section eq "unconstrained endpoints"} {
            set quiet 1
            foreach start [get_fanin -to $pin -startpoints_only -flat] {
                if {![dict exists $stopped [get_full_name [get_cells -quiet -of_objects $start]]]} { set quiet 0 }
            }
        }
        if {$quiet} {
            incr excused
        } else {
            puts "Warning: $section: $name"
        }
        continue
    }
    if {[string trim $line] ne ""} { puts $line }
}
puts "[dict size $stopped] cells behind shut clock gates, $excused of their pins left out"
