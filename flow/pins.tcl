# PINS
# Release 1.3 replaces release 1.2 in the accelerator's floorplan, so every signal pin keeps release
# 1.2's layer, shape and place, listed in PIN_PLACES. Release 1.2 placed them by these rules: reads enter
# west, results leave east under the parent table, the ring runs along the north edge of the west band,
# and the test, scan, clock and reset pins stand on the south edge with clk at its centre.
set pin_file [open $::env(PIN_PLACES)]
set placed 0
while {[gets $pin_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer x0 y0 x1 y1
    if {[$block findBTerm $name] eq "NULL"} { error "pins: $name of $::env(PIN_PLACES) is no port" }
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    incr placed
}
close $pin_file

# Every signal port must have its place.
set ports 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    incr ports
}
if {$placed != $ports} { error "pins: $placed places for $ports signal ports" }
puts "pins: $placed ports placed as listed"
