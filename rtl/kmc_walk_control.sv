// Hands each completed read's candidates to free walk slots and serves the walks' count reads.
module kmc_walk_control
  import kmc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,

  // READ TRACKER
  input  logic [1:0]                         complete,
  input  logic [1:0]                         read_overflow,
  output logic [1:0]                         walk_start,
  output logic [1:0]                         side_released,
  output logic                               walk_side,

  // CANDIDATES
  input  logic [BANKS-1:0]                   cand_valid,
  input  logic [BANKS-1:0][TAXON_BITS-1:0]   cand_taxon,
  output logic [BANKS-1:0]                   cand_take,
  output logic                               cand_restart,

  // COUNT READS
  output logic [BANKS-1:0]                   wread_valid,
  output logic [BANKS-1:0][5:0]              wread_word,
  output logic [BANKS-1:0][2:0]              wread_byte,
  output logic [BANKS-1:0][2:0]              wread_tag,
  input  logic [BANKS-1:0]                   wresp_valid,
  input  logic [BANKS-1:0][2:0]              wresp_tag,
  input  logic [BANKS-1:0][COUNT_BITS-1:0]   wresp_count,
  input  logic [BANKS-1:0][7:0]              wresp_nonzero,

  // CLEAR
  output logic                               clear_start,
  output logic                               clear_whole,
  input  logic [BANKS-1:0]                   clear_busy,

  // WALK SLOTS
  input  logic [3:0]                         slot_busy,
  output logic [3:0]                         slot_start,
  output logic [TAXON_BITS-1:0]              start_leaf,
  input  logic [3:0]                         head_valid,
  input  logic [3:0][TAXON_BITS-1:0]         head_taxon,
  output logic [3:0]                         head_grant,
  output logic [3:0]                         count_valid,
  output logic [3:0][COUNT_BITS-1:0]         count_value,

  // PARENT TABLE WRITE
  input  logic                               pload_valid,
  output logic                               pload_ready,

  // RESULT
  input  logic                               merge_busy,
  input  logic                               queue_room,
  output logic                               result_push
);

  localparam logic [2:0] SCAN_TAG = 3'b100;

  typedef enum logic [1:0] {
    IDLE,
    DISPATCH,
    FINISH
  } state_t;

  state_t state;
  logic   scan_mode;        // the read overflowed: walk every nonzero count
  logic   clear_wait;       // a side is being cleared

  // CANDIDATE SOURCE
  logic                  list_valid;
  logic [TAXON_BITS-1:0] list_taxon;
  logic [BANKS-1:0]      list_pick;

  always_comb begin
    logic seen;
    seen = 1'b0;
    list_taxon = '0;
    for (int b = 0; b < BANKS; b++) begin
      list_pick[b] = cand_valid[b] && !seen;
      if (list_pick[b])
        list_taxon = cand_taxon[b];
      seen = seen || cand_valid[b];
    end
    list_valid = seen;
  end

  // SCAN
  // Word w of every bank is read at once, and its nonzero bytes are walked before the next word is read.
  logic [6:0]  scan_word;
  logic [5:0]  scan_word_held;
  logic        scan_busy;
  logic [31:0] scan_mask;       // bank in bits 4:3, byte in bits 2:0
  logic [31:0] scan_pick;
  logic        scan_valid;
  logic        scan_issue;
  logic        scan_done;
  logic [TAXON_BITS-1:0] scan_taxon;

  always_comb begin
    logic seen;
    seen = 1'b0;
    scan_taxon = '0;
    for (int i = 0; i < 32; i++) begin
      scan_pick[i] = scan_mask[i] && !seen;
      if (scan_pick[i])
        scan_taxon = {scan_word_held, 3'(i % 8), 2'(i / 8)};
      seen = seen || scan_mask[i];
    end
    scan_valid = seen;
  end

  assign scan_issue = state == DISPATCH && scan_mode && !scan_busy && !scan_valid && !scan_word[6];
  assign scan_done = !scan_busy && !scan_valid && scan_word[6];

  // SLOT START
  // Slots are filled alternately from the two walkers.
  logic                  source_valid;
  logic                  start_any;
  logic [3:0]            free_pick;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(state == IDLE && |slot_busy));

  assign source_valid = scan_mode ? scan_valid : list_valid;
  assign start_leaf = scan_mode ? scan_taxon : list_taxon;

  always_comb begin
    logic seen;
    seen = 1'b0;
    free_pick = '0;
    for (int i = 0; i < 4; i++) begin
      logic [1:0] slot;
      slot = {i[0], i[1]};
      free_pick[slot] = !slot_busy[slot] && !seen;
      seen = seen || !slot_busy[slot];
    end
  end

  assign start_any = state == DISPATCH && source_valid && |free_pick;
  assign slot_start = start_any ? free_pick : '0;
  assign cand_take = (start_any && !scan_mode) ? list_pick : '0;

  // PARENT TABLE WRITE
  // A write is taken only between reads and holds back the next read's walks, so that every walk of
  // a read climbs the same table and their paths can be merged.
  assign pload_ready = pload_valid && state == IDLE;

  // WALK SEQUENCE
  logic finish_ready;

  assign finish_ready = !(|slot_busy) && !merge_busy && queue_room && !clear_wait;
  assign result_push = state == FINISH && finish_ready;
  assign clear_start = result_push;
  assign clear_whole = scan_mode;
  assign cand_restart = state == IDLE;

  always_comb begin
    walk_start = '0;
    walk_start[walk_side] = state == IDLE && complete[walk_side] && !pload_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      walk_side <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (complete[walk_side] && !pload_valid)
            state <= DISPATCH;
        end
        DISPATCH: begin
          if (scan_mode ? scan_done : !list_valid)
            state <= FINISH;
        end
        FINISH: begin
          if (finish_ready) begin
            state <= IDLE;
            walk_side <= !walk_side;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      scan_mode <= read_overflow[walk_side];
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      scan_word <= '0;
      scan_busy <= 1'b0;
      scan_mask <= '0;
    end else begin
      if (scan_issue) begin
        scan_word <= scan_word + 7'd1;
        scan_word_held <= scan_word[5:0];
        scan_busy <= 1'b1;
      end
      if (wresp_valid[0] && wresp_tag[0] == SCAN_TAG) begin
        scan_busy <= 1'b0;
        scan_mask <= {wresp_nonzero[3], wresp_nonzero[2], wresp_nonzero[1], wresp_nonzero[0]};
      end else if (start_any && scan_mode) begin
        scan_mask <= scan_mask & ~scan_pick;
      end
    end
  end

  // SIDE RELEASE AND CLEAR
  // A walked side is released to the next read as its result leaves. The count banks hold that read's
  // updates back until the side's clear is done, so the clear no longer delays the fill.
  always_ff @(posedge clk) begin
    if (rst)
      clear_wait <= 1'b0;
    else if (result_push)
      clear_wait <= 1'b1;
    else if (!(|clear_busy))
      clear_wait <= 1'b0;
  end

  always_comb begin
    side_released = '0;
    side_released[walk_side] = result_push;
  end

  // COUNT READ ARBITER
  // Each bank serves one slot a cycle, the lowest slot first. Climbing never waits for these reads.
  logic [BANKS-1:0][3:0] grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic seen;
      seen = 1'b0;
      wread_word[b] = scan_word[5:0];
      wread_byte[b] = '0;
      wread_tag[b] = SCAN_TAG;
      for (int s = 0; s < 4; s++) begin
        grant[b][s] = !scan_issue && head_valid[s] && head_taxon[s][1:0] == 2'(b) && !seen;
        if (grant[b][s]) begin
          wread_word[b] = head_taxon[s][TAXON_BITS-1:5];
          wread_byte[b] = head_taxon[s][4:2];
          wread_tag[b] = 3'(s);
        end
        seen = seen || grant[b][s];
      end
      wread_valid[b] = seen || scan_issue;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      head_grant[s] = 1'b0;
      count_valid[s] = 1'b0;
      count_value[s] = '0;
      for (int b = 0; b < BANKS; b++) begin
        head_grant[s] = head_grant[s] || grant[b][s];
        if (wresp_valid[b] && wresp_tag[b] == 3'(s)) begin
          count_valid[s] = 1'b1;
          count_value[s] = count_value[s] | wresp_count[b];
        end
      end
    end
  end

endmodule
