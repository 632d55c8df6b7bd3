# MUTANT FLOPS DRIVE THEIR OWN SIGNALS
# Each flop of the mutant copy that the invariants equate with the original is cut from its loads,
# which read the original's flop from then on. The flop itself drives the miter's own_ signal. This
# lets the solver share the logic of the two copies, and the invariants on the own_ signals keep it sound.
set registers {
    u_extractor.beat_count u_extractor.beat_data u_extractor.beat_last u_extractor.beat_end
    u_extractor.beat_tag u_extractor.window_valid u_extractor.window_bases u_extractor.window_lanes
    u_extractor.window_kmers u_extractor.window_last u_extractor.window_first u_extractor.window_tag
    u_extractor.offset u_extractor.form_first u_extractor.side u_extractor.port_open
    u_extractor.credit u_extractor.last_tag u_extractor.read_taken u_extractor.step_valid
    u_extractor.step_side u_extractor.step_kmers u_extractor.step_last u_extractor.step_tag
    u_extractor.kmer_valid u_probe_xbar.entry_valid u_probe_xbar.turn u_probe_xbar.queue_credit
}

# LANE 4 KEEPS ITS OWN FLOPS
# Only the valid k-mer and window entries of lane 4 are equal, so its loads go on reading the
# mutant's flops. Widths are per lane.
set lanes 5
set split_registers [list u_extractor.kmer 62 u_probe_xbar.entry [expr {6 * (4 + 8 + 20 + 1)}]]

yosys cd kmc_probe_front_miter

foreach register $registers {
    set own own_[lindex [split $register .] end]
    yosys expose -cut -dff w:mutant.$register
    yosys connect -set $own mutant.$register
    yosys connect -set mutant.$register.i original.$register
}

foreach {register width} $split_registers {
    set own own_[lindex [split $register .] end]
    set low [expr {($lanes - 1) * $width}]
    set high [expr {$lanes * $width - 1}]
    yosys expose -cut -dff w:mutant.$register
    yosys connect -set $own mutant.$register
    yosys connect -set "mutant.$register.i\[[expr {$low - 1}]:0\]" "original.$register\[[expr {$low - 1}]:0\]"
    yosys connect -set "mutant.$register.i\[$high:$low\]" "mutant.$register\[$high:$low\]"
}

# MATCHER INPUTS
# The mutant's matcher reads the original's values in the same cycle, and its own values are compared
# with them.
foreach signal {want prefer oldest bank_bucket} {
    yosys expose -cut w:mutant.u_probe_xbar.$signal
    yosys connect -set own_$signal mutant.u_probe_xbar.$signal
    yosys connect -set mutant.u_probe_xbar.$signal.i original.u_probe_xbar.$signal
}

yosys delete -port w:mutant.*
yosys cd ..
