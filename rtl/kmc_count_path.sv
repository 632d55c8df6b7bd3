// Counts hits per taxon, walks the taxonomy and returns one result per read in read order.
module kmc_count_path
  import kmc_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // PROBE PATH
  input  logic                              step_valid,
  input  logic                              step_side,
  input  logic [2:0]                        step_kmers,
  input  logic                              step_last,
  input  logic [TAG_BITS-1:0]               step_tag,
  output logic [1:0]                        side_ready,
  input  logic [LANES-1:0]                  hit_valid,
  input  logic [LANES-1:0]                  hit_side,
  input  logic [LANES-1:0][TAXON_BITS-1:0]  hit_taxon,
  output logic [LANES-1:0]                  hit_ready,
  input  logic [LANES-1:0]                  retire_valid,
  input  logic [LANES-1:0]                  retire_side,

  // RESULT STREAM
  output logic                              res_valid,
  input  logic                              res_ready,
  output logic [63:0]                       res_data,

  // PARENT TABLE WRITE
  input  logic                              pload_valid,
  input  logic [7:0]                        pload_word,
  input  logic [127:0]                      pload_data,
  output logic                              pload_ready,

  // STATUS
  output logic                              clearing,
  output logic                              engine_idle,
  output logic [31:0]                       results_count,
  input  logic [SCORE_BITS-1:0]             min_score,

  // SELF-TEST
  input  logic                              bist_select,
  input  bist_op_t                          bist_op,
  input  logic                              bist_clear,
  output logic [9:0]                        bist_fail
);

  // HIT CROSSBAR
  logic [BANKS-1:0][LANES-1:0] bank_request;
  logic [BANKS-1:0][LANES-1:0] bank_accept;
  logic [LANES-1:0][LANES-1:0] lane_same;

  kmc_hit_xbar #(.LANES(LANES)) u_hit_xbar (
    .hit_valid    (hit_valid),
    .hit_side     (hit_side),
    .hit_taxon    (hit_taxon),
    .hit_ready    (hit_ready),
    .bank_request (bank_request),
    .lane_same    (lane_same),
    .bank_accept  (bank_accept)
  );

  // COUNT BANKS
  logic                              walk_side;
  logic [BANKS-1:0][1:0]             pending;
  logic [BANKS-1:0][1:0]             overflow;
  logic                              cand_restart;
  logic [BANKS-1:0]                  cand_take;
  logic [BANKS-1:0]                  cand_valid;
  logic [BANKS-1:0][TAXON_BITS-1:0]  cand_taxon;
  logic [BANKS-1:0]                  wread_valid;
  logic [BANKS-1:0][5:0]             wread_word;
  logic [BANKS-1:0][2:0]             wread_byte;
  logic [BANKS-1:0][2:0]             wread_tag;
  logic [BANKS-1:0]                  wresp_valid;
  logic [BANKS-1:0][2:0]             wresp_tag;
  logic [BANKS-1:0][COUNT_BITS-1:0]  wresp_count;
  logic [BANKS-1:0][7:0]             wresp_nonzero;
  logic                              clear_start;
  logic                              clear_whole;
  logic [BANKS-1:0]                  clear_busy;
  logic [BANKS-1:0]                  bank_clearing;
  logic [BANKS-1:0][1:0]             bank_bist_fail;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    kmc_count_bank #(.LANES(LANES), .BANK(b)) u_bank (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .request       (bank_request[b]),
      .hit_side      (hit_side),
      .hit_taxon     (hit_taxon),
      .lane_same     (lane_same),
      .accept        (bank_accept[b]),
      .pending       (pending[b]),
      .overflow      (overflow[b]),
      .walk_side     (walk_side),
      .cand_restart  (cand_restart),
      .cand_take     (cand_take[b]),
      .cand_valid    (cand_valid[b]),
      .cand_taxon    (cand_taxon[b]),
      .wread_valid   (wread_valid[b]),
      .wread_word    (wread_word[b]),
      .wread_byte    (wread_byte[b]),
      .wread_tag     (wread_tag[b]),
      .wresp_valid   (wresp_valid[b]),
      .wresp_tag     (wresp_tag[b]),
      .wresp_count   (wresp_count[b]),
      .wresp_nonzero (wresp_nonzero[b]),
      .clear_start   (clear_start),
      .clear_side    (walk_side),
      .clear_whole   (clear_whole),
      .clear_busy    (clear_busy[b]),
      .clearing      (bank_clearing[b]),
      .bist_select   (bist_select),
      .bist_op       (bist_op),
      .bist_clear    (bist_clear),
      .bist_fail     (bank_bist_fail[b])
    );
  end

  logic [1:0] bank_pending;
  logic [1:0] bank_overflow;

  always_comb begin
    bank_pending = '0;
    bank_overflow = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_pending = bank_pending | pending[b];
      bank_overflow = bank_overflow | overflow[b];
    end
  end

  assign clearing = |bank_clearing;

  // READ TRACKER
  // Taken hits and retires are counted a cycle late, because the probe path forms retire_valid from
  // hit_ready in the same cycle. A late count only delays the completion of a read.
  logic [LANES-1:0] hit_taken;
  logic [LANES-1:0] hit_taken_side;
  logic [LANES-1:0] retired;
  logic [LANES-1:0] retired_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit_taken <= '0;
      retired <= '0;
    end else begin
      hit_taken <= hit_valid & hit_ready;
      retired <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_taken_side <= hit_side;
    retired_side <= retire_side;
  end

  logic [1:0]                 complete;
  logic [1:0]                 walk_start;
  logic [1:0]                 side_released;
  logic [1:0]                 open;
  logic [1:0][TAG_BITS-1:0]   read_tag;
  logic [1:0][11:0]           read_kmers;
  logic [1:0][9:0]            read_hits;
  logic [1:0]                 read_overflow;

  kmc_read_tracker #(.LANES(LANES)) u_tracker (
    .clk           (clk),
    .rst           (rst),
    .step_valid    (step_valid),
    .step_side     (step_side),
    .step_kmers    (step_kmers),
    .step_last     (step_last),
    .step_tag      (step_tag),
    .hit_taken     (hit_taken),
    .hit_side      (hit_taken_side),
    .retire_valid  (retired),
    .retire_side   (retired_side),
    .side_ready    (side_ready),
    .bank_pending  (bank_pending),
    .bank_overflow (bank_overflow),
    .clearing      (clearing),
    .complete      (complete),
    .walk_start    (walk_start),
    .side_released (side_released),
    .open          (open),
    .read_tag      (read_tag),
    .read_kmers    (read_kmers),
    .read_hits     (read_hits),
    .read_overflow (read_overflow)
  );

  // WALK CONTROL
  logic [3:0]                        slot_busy;
  logic [3:0]                        slot_start;
  logic [TAXON_BITS-1:0]             start_leaf;
  logic [3:0]                        head_valid;
  logic [3:0][TAXON_BITS-1:0]        head_taxon;
  logic [3:0]                        head_grant;
  logic [3:0]                        count_valid;
  logic [3:0][COUNT_BITS-1:0]        count_value;
  logic                              merge_busy;
  logic                              queue_room;
  logic                              queue_empty;
  logic                              result_push;

  kmc_walk_control u_walk_control (
    .clk           (clk),
    .rst           (rst),
    .complete      (complete),
    .read_overflow (read_overflow),
    .walk_start    (walk_start),
    .side_released (side_released),
    .walk_side     (walk_side),
    .cand_valid    (cand_valid),
    .cand_taxon    (cand_taxon),
    .cand_take     (cand_take),
    .cand_restart  (cand_restart),
    .wread_valid   (wread_valid),
    .wread_word    (wread_word),
    .wread_byte    (wread_byte),
    .wread_tag     (wread_tag),
    .wresp_valid   (wresp_valid),
    .wresp_tag     (wresp_tag),
    .wresp_count   (wresp_count),
    .wresp_nonzero (wresp_nonzero),
    .clear_start   (clear_start),
    .clear_whole   (clear_whole),
    .clear_busy    (clear_busy),
    .slot_busy     (slot_busy),
    .slot_start    (slot_start),
    .start_leaf    (start_leaf),
    .head_valid    (head_valid),
    .head_taxon    (head_taxon),
    .head_grant    (head_grant),
    .count_valid   (count_valid),
    .count_value   (count_value),
    .pload_valid   (pload_valid),
    .pload_ready   (pload_ready),
    .merge_busy    (merge_busy),
    .queue_room    (queue_room),
    .result_push   (result_push)
  );

  // WALKERS
  logic [1:0]                                 done_valid;
  logic [1:0]                                 done_malformed;
  logic [1:0][SCORE_BITS-1:0]                 done_score;
  logic [1:0][DEPTH-1:0][TAXON_BITS-1:0]      done_path;
  logic [1:0][DEPTH-1:0]                      done_mask;

  for (genvar w = 0; w < 2; w++) begin : g_walker
    kmc_walker u_walker (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .pload_write    (pload_ready),
      .pload_word     (pload_word),
      .pload_data     (pload_data),
      .start          (slot_start[2*w +: 2]),
      .start_leaf     (start_leaf),
      .busy           (slot_busy[2*w +: 2]),
      .head_valid     (head_valid[2*w +: 2]),
      .head_taxon     (head_taxon[2*w +: 2]),
      .head_grant     (head_grant[2*w +: 2]),
      .count_valid    (count_valid[2*w +: 2]),
      .count_value    (count_value[2*w +: 2]),
      .done_valid     (done_valid[w]),
      .done_malformed (done_malformed[w]),
      .done_score     (done_score[w]),
      .done_path      (done_path[w]),
      .done_mask      (done_mask[w]),
      .bist_select    (bist_select),
      .bist_op        (bist_op),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[w])
    );
  end

  // RESULT
  kmc_result u_result (
    .clk            (clk),
    .rst            (rst),
    .done_valid     (done_valid),
    .done_malformed (done_malformed),
    .done_score     (done_score),
    .done_path      (done_path),
    .done_mask      (done_mask),
    .merge_busy     (merge_busy),
    .result_push    (result_push),
    .read_tag       (read_tag[walk_side]),
    .read_kmers     (read_kmers[walk_side]),
    .read_hits      (read_hits[walk_side]),
    .read_overflow  (read_overflow[walk_side]),
    .min_score      (min_score),
    .queue_room     (queue_room),
    .queue_empty    (queue_empty),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .results_count  (results_count)
  );

  // STATUS AND SELF-TEST
  assign engine_idle = !(|open) && queue_empty;

  for (genvar b = 0; b < BANKS; b++) begin : g_fail
    assign bist_fail[2 + b] = bank_bist_fail[b][0];
    assign bist_fail[6 + b] = bank_bist_fail[b][1];
  end

endmodule
