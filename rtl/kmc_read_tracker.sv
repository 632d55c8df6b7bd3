// Per count side, the open read's tag, counts and flags, and when its counts are complete.
module kmc_read_tracker
  import kmc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst,

  // PROBE PATH
  input  logic                  step_valid,
  input  logic                  step_side,
  input  logic [2:0]            step_kmers,
  input  logic                  step_last,
  input  logic [TAG_BITS-1:0]   step_tag,
  input  logic [LANES-1:0]      hit_taken,
  input  logic [LANES-1:0]      hit_side,
  input  logic [LANES-1:0]      retire_valid,
  input  logic [LANES-1:0]      retire_side,
  output logic [1:0]            side_ready,

  // COUNT BANKS
  input  logic [1:0]            bank_pending,
  input  logic [1:0]            bank_overflow,
  input  logic                  clearing,

  // WALK CONTROL
  output logic [1:0]            complete,
  input  logic [1:0]            walk_start,
  input  logic [1:0]            side_released,
  output logic [1:0]            open,

  // RESULT FIELDS
  output logic [1:0][TAG_BITS-1:0] read_tag,
  output logic [1:0][11:0]         read_kmers,
  output logic [1:0][9:0]          read_hits,
  output logic [1:0]               read_overflow
);

  localparam int COUNT_WIDTH = $clog2(LANES + 1);

  logic [1:0]       last;
  logic [1:0]       walked;
  logic [1:0][9:0]  outstanding;   // k-mers stepped and not yet retired

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic                   step_here;
    logic                   first;
    logic [COUNT_WIDTH-1:0] retires;
    logic [COUNT_WIDTH-1:0] hits;
    logic [12:0]            kmers_sum;
    logic [10:0]            hits_sum;

    assign step_here = step_valid && step_side == 1'(s);
    assign first = step_here && !open[s];

    always_comb begin
      retires = '0;
      hits = '0;
      for (int l = 0; l < LANES; l++) begin
        retires = retires + COUNT_WIDTH'(retire_valid[l] && retire_side[l] == 1'(s));
        hits = hits + COUNT_WIDTH'(hit_taken[l] && hit_side[l] == 1'(s));
      end
    end

    assign kmers_sum = {1'b0, first ? 12'd0 : read_kmers[s]} + 13'(step_kmers);
    assign hits_sum = {1'b0, read_hits[s]} + 11'(hits);

    // COUNTS
    always_ff @(posedge clk) begin
      if (step_here) begin
        last[s] <= step_last;
        read_kmers[s] <= kmers_sum[12] ? 12'hfff : kmers_sum[11:0];
      end
      if (step_here && step_last)
        read_tag[s] <= step_tag;
      if (first)
        read_hits[s] <= '0;
      else
        read_hits[s] <= hits_sum[10] ? 10'h3ff : hits_sum[9:0];
      if (first)
        read_overflow[s] <= 1'b0;
      else if (bank_overflow[s])
        read_overflow[s] <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (rst)
        outstanding[s] <= '0;
      else
        outstanding[s] <= outstanding[s] + 10'(step_here ? step_kmers : 3'd0) - 10'(retires);
    end

    // READ STATE
    always_ff @(posedge clk) begin
      if (rst) begin
        open[s] <= 1'b0;
        walked[s] <= 1'b0;
      end else if (side_released[s]) begin
        open[s] <= 1'b0;
        walked[s] <= 1'b0;
      end else begin
        if (step_here)
          open[s] <= 1'b1;
        if (walk_start[s])
          walked[s] <= 1'b1;
      end
    end

    assign complete[s] = open[s] && last[s] && !walked[s] && outstanding[s] == '0 && !bank_pending[s];
    assign side_ready[s] = !open[s] && !clearing;

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(step_here && first && !side_ready[s]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      10'(retires) <= outstanding[s] + 10'(step_here ? step_kmers : 3'd0));
  end

endmodule
