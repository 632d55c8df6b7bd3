score_equal	rtl/kmc_result.sv	best.score >= min_score	best.score > min_score
bit_10_lost	rtl/kmc_regs.sv	min_score <= core_data[10:0];	min_score <= {1'b0, core_data[9:0]};
read_back_zero	rtl/kmc_regs.sv	32'h0000_0004: read_value = {21'd0, min_score};	32'h0000_0004: read_value = 32'd0;
kept_in_reset	rtl/kmc_regs.sv	      min_score <= '0;	      min_score <= min_score;
