// Chooses each read's path from its finished walks and queues the result words in read order.
module kmc_result
  import kmc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,

  // FINISHED WALKS, ONE PER WALKER
  input  logic [1:0]                             done_valid,
  input  logic [1:0]                             done_malformed,
  input  logic [1:0][SCORE_BITS-1:0]             done_score,
  input  logic [1:0][DEPTH-1:0][TAXON_BITS-1:0]  done_path,
  input  logic [1:0][DEPTH-1:0]                  done_mask,
  output logic                                   merge_busy,

  // READ FIELDS
  input  logic                                   result_push,
  input  logic [TAG_BITS-1:0]                    read_tag,
  input  logic [11:0]                            read_kmers,
  input  logic [9:0]                             read_hits,
  input  logic                                   read_overflow,
  input  logic [SCORE_BITS-1:0]                  min_score,
  output logic                                   queue_room,
  output logic                                   queue_empty,

  // RESULT PORT
  output logic                                   res_valid,
  input  logic                                   res_ready,
  output logic [63:0]                            res_data,
  output logic [31:0]                            results_count
);

  // A path is held from the root: entry k is k levels below it, and the mask marks the entries in use.
  typedef struct packed {
    logic                                valid;
    logic                                tie;
    logic [SCORE_BITS-1:0]               score;
    logic [DEPTH-1:0][TAXON_BITS-1:0]    path;
    logic [DEPTH-1:0]                    mask;
  } choice_t;

  // CHOICE RULE
  // The higher score wins. Equal scores keep the common part of both paths, so the deepest taxon left
  // is their lowest common ancestor whatever the order of the walks.
  function automatic choice_t merge(input choice_t a, input choice_t b);
    choice_t    both;
    logic       common;
    both = a;
    both.tie = 1'b1;
    common = 1'b1;
    for (int k = 0; k < DEPTH; k++) begin
      common = common && a.mask[k] && b.mask[k] && a.path[k] == b.path[k];
      both.mask[k] = common;
    end
    if (!b.valid)
      return a;
    else if (!a.valid)
      return b;
    else if (a.score > b.score)
      return a;
    else if (b.score > a.score)
      return b;
    else
      return both;
  endfunction

  // PAIR MERGE
  // Walks on the two walkers can finish in one cycle, so they are merged before the best register.
  choice_t walk [2];
  choice_t pair;
  choice_t best;
  logic    malformed;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      walk[w].valid = done_valid[w] && !done_malformed[w];
      walk[w].tie = 1'b0;
      walk[w].score = done_score[w];
      walk[w].path = done_path[w];
      walk[w].mask = done_mask[w];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      pair.valid <= 1'b0;
    else
      pair <= merge(walk[0], walk[1]);
  end

  assign merge_busy = pair.valid;

  // BEST REGISTER
  always_ff @(posedge clk) begin
    if (rst || result_push)
      best.valid <= 1'b0;
    else
      best <= merge(best, pair);
  end

  always_ff @(posedge clk) begin
    if (rst || result_push)
      malformed <= 1'b0;
    else if (|(done_valid & done_malformed))
      malformed <= 1'b1;
  end

  // RESULT WORD
  // A best path whose sum is below the minimum leaves the read unclassified.
  logic [TAXON_BITS-1:0] taxon;
  logic                  classified;
  logic [63:0]           word;

  assign classified = best.valid && best.score >= min_score;

  always_comb begin
    taxon = '0;
    for (int k = 0; k < DEPTH; k++) begin
      if (best.mask[k])
        taxon = best.path[k];
    end
  end

  always_comb begin
    word = '0;
    word[15:0] = read_tag;
    word[26:16] = classified ? taxon : '0;
    word[37:27] = classified ? best.score : '0;
    word[38] = !classified;
    word[39] = read_overflow;
    word[40] = malformed;
    word[41] = classified && best.tie;
    word[51:42] = read_hits;
    word[63:52] = read_kmers;
  end

  // RESULT QUEUE
  // Entry 0 drives the port, so the word stays unchanged until it is taken.
  // The port reads zero while the queue is empty, so the queue needs no reset
  // and the status snapshot never copies an unknown word.
  localparam int QUEUE = 4;

  logic [QUEUE-1:0][63:0] queue;
  logic [2:0]             fill;
  logic                   waiting;
  logic                   pop;
  logic [2:0]             slot;

  // res_valid falls with the core reset, as rd_ready does, so that no result is offered at the
  // third edge after rst_n falls, where the reset acts on the port.
  assign waiting = fill != 3'd0;
  assign pop = waiting && res_ready;
  assign slot = fill - 3'(pop);
  assign res_valid = waiting && !rst;
  assign res_data = waiting ? queue[0] : 64'd0;
  assign queue_room = fill != 3'(QUEUE);
  assign queue_empty = fill == 3'd0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (result_push && slot == 3'(i))
        queue[i] <= word;
      else if (pop && i < QUEUE - 1)
        queue[i] <= queue[i + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      results_count <= '0;
    end else begin
      fill <= fill + 3'(result_push) - 3'(pop);
      if (pop)
        results_count <= results_count + 32'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(result_push && !queue_room));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(result_push && pair.valid));

endmodule
