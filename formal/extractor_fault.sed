s/^module kmc_extractor #($/module kmc_extractor_mutant #(/
s/^\( *if (step && \)window_lanes\[l\]\() begin\)$/\1(window_lanes[l] ^ (l == 4))\2/
