// Two taxonomy walks that take turns on one copy of the parent table.
module kmc_walker
  import kmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               scan_en,

  // PARENT TABLE WRITE
  input  logic                               pload_write,
  input  logic [7:0]                         pload_word,
  input  logic [127:0]                       pload_data,

  // WALK SLOTS
  input  logic [1:0]                         start,
  input  logic [TAXON_BITS-1:0]              start_leaf,
  output logic [1:0]                         busy,

  // COUNT READS
  output logic [1:0]                         head_valid,
  output logic [1:0][TAXON_BITS-1:0]         head_taxon,
  input  logic [1:0]                         head_grant,
  input  logic [1:0]                         count_valid,
  input  logic [1:0][COUNT_BITS-1:0]         count_value,

  // FINISHED WALK
  output logic                               done_valid,
  output logic                               done_malformed,
  output logic [SCORE_BITS-1:0]              done_score,
  output logic [DEPTH-1:0][TAXON_BITS-1:0]   done_path,
  output logic [DEPTH-1:0]                   done_mask,

  // SELF-TEST
  input  logic                               bist_select,
  input  bist_op_t                           bist_op,
  input  logic                               bist_clear,
  output logic                               bist_fail
);

  // SLOT STATE
  // The path is a shift register with the newest taxon in entry 0, so a finished walk has the root there.
  logic [1:0]                               climbing;
  logic [1:0]                               issued;      // parent word arrives in this cycle
  logic [1:0]                               malformed;
  logic [1:0][3:0]                          visits;
  logic [1:0][3:0]                          unread;      // visited taxa whose count is not yet asked for
  logic [1:0][1:0]                          inflight;    // count reads granted and not yet returned
  logic [1:0][SCORE_BITS-1:0]               sum;
  logic [1:0][DEPTH-1:0][TAXON_BITS-1:0]    path;
  logic                                     phase;
  logic [1:0]                               finished;
  logic [1:0]                               release_slot;

  // CLOCK GATE
  logic gated_clk;
  logic enable;

  assign enable = rst || |start || |busy || pload_write;

  kmc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // PARENT TABLE
  logic         issue;
  logic         table_ce;
  logic [7:0]   table_addr;
  logic [127:0] table_rdata;

  assign issue = busy[phase] && climbing[phase];
  assign table_ce = pload_write || issue;
  assign table_addr = pload_write ? pload_word : path[phase][0][TAXON_BITS-1:3];

  kmc_sram_256x128 u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (table_ce),
    .we          (pload_write),
    .addr        (table_addr),
    .wdata       (pload_data),
    .rdata       (table_rdata),
    .bist_select (bist_select),
    .bist_op     (bist_op),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase <= 1'b0;
      issued <= '0;
    end else begin
      phase <= !phase;
      issued <= '0;
      issued[phase] <= issue;
    end
  end

  // ANCESTOR STEP
  // The parent word goes from the memory pins through the entry select into the path in one cycle.
  logic                  climber;
  logic [TAXON_BITS-1:0] parent;

  assign climber = !phase;

  always_comb begin
    parent = '0;
    for (int e = 0; e < 8; e++) begin
      if (path[climber][0][2:0] == 3'(e))
        parent = table_rdata[16*e +: TAXON_BITS];
    end
  end

  // SLOTS
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      finished[p] = busy[p] && !climbing[p] && unread[p] == 4'd0 && inflight[p] == 2'd0;
    end
    release_slot[0] = finished[0];
    release_slot[1] = finished[1] && !finished[0];
  end

  for (genvar p = 0; p < 2; p++) begin : g_slot
    logic       push;
    logic [3:0] visits_next;

    assign push = issued[p];
    assign visits_next = visits[p] + 4'd1;

    always_ff @(posedge gated_clk) begin
      if (rst)
        busy[p] <= 1'b0;
      else if (start[p])
        busy[p] <= 1'b1;
      else if (release_slot[p])
        busy[p] <= 1'b0;
    end

    always_ff @(posedge gated_clk) begin
      if (start[p]) begin
        path[p][0] <= start_leaf;
        visits[p] <= 4'd1;
        climbing[p] <= start_leaf != '0;
        malformed[p] <= 1'b0;
      end else if (push) begin
        path[p] <= {path[p][DEPTH-2:0], parent};
        visits[p] <= visits_next;
        climbing[p] <= parent != '0 && visits_next != 4'(DEPTH);
        malformed[p] <= parent != '0 && visits_next == 4'(DEPTH);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (start[p]) begin
        unread[p] <= 4'd1;
        inflight[p] <= 2'd0;
        sum[p] <= '0;
      end else begin
        unread[p] <= unread[p] + 4'(push) - 4'(head_grant[p]);
        inflight[p] <= inflight[p] + 2'(head_grant[p]) - 2'(count_valid[p]);
        if (count_valid[p])
          sum[p] <= sum[p] + SCORE_BITS'(count_value[p]);
      end
    end

    assign head_valid[p] = busy[p] && unread[p] != 4'd0;
    assign head_taxon[p] = path[p][unread[p][2:0] - 3'd1];

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(start[p] && busy[p]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(head_grant[p] && !head_valid[p]));
  end

  // FINISHED WALK
  logic done_slot;

  assign done_slot = !finished[0];
  assign done_valid = |finished;
  assign done_malformed = malformed[done_slot];
  assign done_score = sum[done_slot];
  assign done_path = path[done_slot];

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      done_mask[k] = 4'(k) < visits[done_slot];
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(pload_write && |busy));

endmodule
