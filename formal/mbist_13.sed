s/^module kmc_mbist #($/module kmc_mbist_mutant #(/
s/^\( *\.enable *(rst || \)pending\( || bist_select_reg),\)$/\11'b1\2/
