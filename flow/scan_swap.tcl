# SCAN SWAP
# Every plain flop on a scanned clock becomes the scan flop of the same drive and threshold, the reset
# synchronizers' flops among them. The TAP's flops keep their asynchronous clear and stay out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach {inst twin} $swaps {
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    if {[[$flop findITerm CLK] getNet] eq "NULL" || [[$flop findITerm D] getNet] eq "NULL"} {
        error "scan: $name lost its clock or data in the swap"
    }
    incr swapped
}

# Registers that stay out, by clock and cell, for the log.
set domains [clock_domains {clk ring_clk tck}]
set left [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        set clock [expr {[dict exists $domains [$inst getName]] ? [dict get $domains [$inst getName]] : "none"}]
        dict incr left "$clock $master"
    }
}
puts "scan: $swapped flops swapped"
dict for {kind count} $left { puts "scan: left out $count on $kind" }

# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates that it infers low. They join the net of the
# instantiated gates' test enable (scan enable or scan mode), so that shift and capture clock every
# register behind them.
set test_enables {}
foreach inst [$block getInsts] {
    if {[string match {*.u_icg} [$inst getName]]} {
        lappend test_enables [[$inst findITerm SE] getNet]
    }
}
set test_enables [lsort -unique $test_enables]
if {[llength $test_enables] != 1 || [lindex $test_enables 0] eq "NULL"} {
    error "scan: the instantiated clock gates share no single test enable net"
}
set test_enable [lindex $test_enables 0]
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $test_enable} continue
    $pin disconnect
    $pin connect $test_enable
    incr joined
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set tie [[lindex [$net getITerms] 0] getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "scan: clock gate [$inst getName] had its test enable on [$net getName], not on a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "scan: $joined inferred clock gates joined to test enable [$test_enable getName]"
