s/^module kmc_read_tracker$/module kmc_read_tracker_mutant/
s/^\( *outstanding\[s\] <= \)\(outstanding\[s\] + 10'(step_here ? step_kmers : 3'd0) - 10'(retires)\);$/\1(\2) \& 10'h37f;/
