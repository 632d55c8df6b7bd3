s/^module kmc_mbist #($/module kmc_mbist_mutant #(/
s/^\( *assign end_run = bist_select_reg && \)!issuing\( && tail_count == \)/\11'b1\2/
s/^\( *if (bist_select_reg && \)!issuing\()\)$/\11'b1\2/
