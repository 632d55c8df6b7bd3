// One bank of both count tables, with its update buffer, read-modify-write, candidate lists and clear.
module kmc_count_bank
  import kmc_pkg::*;
#(
  parameter int LANES = 4,
  parameter int BANK = 0,
  parameter int ENTRIES = 6
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // HITS
  input  logic [LANES-1:0]                  request,
  input  logic [LANES-1:0]                  hit_side,
  input  logic [LANES-1:0][TAXON_BITS-1:0]  hit_taxon,
  input  logic [LANES-1:0][LANES-1:0]       lane_same,
  output logic [LANES-1:0]                  accept,
  output logic [1:0]                        pending,
  output logic [1:0]                        overflow,

  // CANDIDATES
  input  logic                              walk_side,
  input  logic                              cand_restart,
  input  logic                              cand_take,
  output logic                              cand_valid,
  output logic [TAXON_BITS-1:0]             cand_taxon,

  // WALK READS
  input  logic                              wread_valid,
  input  logic [5:0]                        wread_word,
  input  logic [2:0]                        wread_byte,
  input  logic [2:0]                        wread_tag,
  output logic                              wresp_valid,
  output logic [2:0]                        wresp_tag,
  output logic [COUNT_BITS-1:0]             wresp_count,
  output logic [7:0]                        wresp_nonzero,

  // CLEAR
  input  logic                              clear_start,
  input  logic                              clear_side,
  input  logic                              clear_whole,
  output logic                              clear_busy,
  output logic                              clearing,

  // SELF-TEST
  input  logic                              bist_select,
  input  bist_op_t                          bist_op,
  input  logic                              bist_clear,
  output logic [1:0]                        bist_fail
);

  localparam int KEY_BITS = TAXON_BITS - 2;   // word in 8:3, byte in 2:0
  localparam int ADD_BITS = $clog2(LANES + 1);
  localparam int CANDIDATES = 8;

  // BUFFER ENTRIES
  logic [ENTRIES-1:0]                ent_valid;
  logic [ENTRIES-1:0]                ent_side;
  logic [ENTRIES-1:0][KEY_BITS-1:0]  ent_key;
  logic [ENTRIES-1:0][7:0]           ent_inc;

  // PIPELINE
  logic                 u_valid;       // update register, drives the read address
  logic                 u_side;
  logic [KEY_BITS-1:0]  u_key;
  logic [7:0]           u_base;
  logic [ADD_BITS-1:0]  u_add;
  logic                 r_valid;       // read returning
  logic                 r_side;
  logic [KEY_BITS-1:0]  r_key;
  logic [7:0]           r_inc;
  logic                 r_forward_w;
  logic                 r_forward_w2;
  logic                 w_valid;       // write register, drives the write port
  logic                 w_side;
  logic [KEY_BITS-1:0]  w_key;
  logic [7:0]           w_value;
  logic                 w_fresh;
  logic [7:0]           w2_value;      // last write, for the read that met it

  // LANE MATCH
  logic [LANES-1:0][ENTRIES-1:0] match;
  logic [LANES-1:0]              matched;
  logic [LANES-1:0]              unmatched;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        match[l][e] = request[l] && ent_valid[e] && ent_side[e] == hit_side[l]
                      && ent_key[e] == hit_taxon[l][TAXON_BITS-1:2];
      end
      matched[l] = |match[l];
      unmatched[l] = request[l] && !matched[l];
    end
  end

  // NEW TAXA
  // Every new taxon of the cycle takes a free entry: the lowest lane with it leads, and the leaders
  // are ranked so that leader r goes to the r-th free entry. Lanes with the leader's taxon join it.
  localparam int RANK_BITS = $clog2(ENTRIES + 1);

  logic [LANES-1:0]                 leader;
  logic [LANES-1:0][RANK_BITS-1:0]  rank;
  logic [LANES-1:0]                 granted;
  logic [LANES-1:0][ADD_BITS-1:0]   join_count;
  logic [RANK_BITS-1:0]             free_count;
  logic [ENTRIES-1:0][RANK_BITS-1:0] free_rank;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      free_rank[e] = free_count;
      free_count = free_count + RANK_BITS'(!ent_valid[e]);
    end
  end

  always_comb begin
    logic [RANK_BITS-1:0] leaders;
    leaders = '0;
    for (int l = 0; l < LANES; l++) begin
      leader[l] = unmatched[l];
      for (int m = 0; m < l; m++) begin
        if (unmatched[m] && lane_same[l][m])
          leader[l] = 1'b0;
      end
      rank[l] = leaders;
      granted[l] = leader[l] && leaders < free_count;
      leaders = leaders + RANK_BITS'(leader[l]);
      join_count[l] = '0;
      for (int m = 0; m < LANES; m++) begin
        join_count[l] = join_count[l] + ADD_BITS'(unmatched[m] && lane_same[m][l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      accept[l] = matched[l];
      for (int m = 0; m <= l; m++) begin
        if (granted[m] && lane_same[l][m] && unmatched[l])
          accept[l] = 1'b1;
      end
    end
  end

  // ENTRY FOR EACH NEW TAXON
  logic [ENTRIES-1:0]                new_entry;
  logic [ENTRIES-1:0]                new_side;
  logic [ENTRIES-1:0][KEY_BITS-1:0]  new_key;
  logic [ENTRIES-1:0][ADD_BITS-1:0]  new_add;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      new_entry[e] = 1'b0;
      new_side[e] = 1'b0;
      new_key[e] = '0;
      new_add[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (granted[l] && !ent_valid[e] && rank[l] == free_rank[e]) begin
          new_entry[e] = 1'b1;
          new_side[e] = hit_side[l];
          new_key[e] = hit_taxon[l][TAXON_BITS-1:2];
          new_add[e] = join_count[l];
        end
      end
    end
  end

  // ENTRY ADDS
  logic [ENTRIES-1:0][ADD_BITS-1:0] ent_add;
  logic [ENTRIES-1:0][7:0]          ent_sum;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [8:0] total;
      ent_add[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        ent_add[e] = ent_add[e] + ADD_BITS'(match[l][e]);
      end
      total = {1'b0, ent_inc[e]} + 9'(ent_add[e]);
      ent_sum[e] = total[8] ? 8'hff : total[7:0];
    end
  end

  // DRAIN CHOICE
  // An update may not enter the read while the update ahead of it writes another byte of the same word
  // at the read's edge, because the register file returns undefined data for that word.
  function automatic logic collides(input logic side, input logic [KEY_BITS-1:0] key,
                                    input logic ahead_valid, input logic ahead_side,
                                    input logic [KEY_BITS-1:0] ahead_key);
    return ahead_valid && ahead_side == side && ahead_key[KEY_BITS-1:3] == key[KEY_BITS-1:3]
           && ahead_key[2:0] != key[2:0];
  endfunction

  logic [ENTRIES-1:0] drainable;
  logic [ENTRIES-1:0] drain;
  logic [1:0]         side_held;
  logic               buffer_empty;
  logic               bypass;
  logic [ENTRIES-1:0] allocate;

  logic [ENTRIES-1:0] older;
  logic [ENTRIES-1:0] first_older;
  logic [ENTRIES-1:0] first_any;

  // Entries of the walk side drain first, because that side holds the oldest open read. A newer read's
  // taxa would otherwise take the low entries over and over and keep that read from completing.
  always_comb begin
    logic seen_older;
    logic seen_any;
    seen_older = 1'b0;
    seen_any = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      drainable[e] = ent_valid[e] && !side_held[ent_side[e]] && !collides(ent_side[e], ent_key[e], r_valid, r_side, r_key);
      older[e] = drainable[e] && ent_side[e] == walk_side;
      first_older[e] = older[e] && !seen_older;
      first_any[e] = drainable[e] && !seen_any;
      seen_older = seen_older || older[e];
      seen_any = seen_any || drainable[e];
    end
    drain = seen_older ? first_older : first_any;
  end

  // With the buffer empty the first new taxon, which takes entry 0, goes straight to the update register.
  assign buffer_empty = !(|ent_valid);
  assign bypass = buffer_empty && new_entry[0] && !side_held[new_side[0]] &&
                  !collides(new_side[0], new_key[0], r_valid, r_side, r_key);

  always_comb begin
    allocate = new_entry;
    allocate[0] = new_entry[0] && !bypass;
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        ent_side[e] <= new_side[e];
        ent_key[e] <= new_key[e];
        ent_inc[e] <= 8'(new_add[e]);
      end else begin
        ent_inc[e] <= ent_sum[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      ent_valid <= '0;
    else
      ent_valid <= (ent_valid & ~drain) | allocate;
  end

  // UPDATE REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      u_valid <= 1'b0;
    else
      u_valid <= |drain || bypass;
  end

  always_ff @(posedge clk) begin
    if (bypass) begin
      u_side <= new_side[0];
      u_key <= new_key[0];
      u_base <= 8'h00;
      u_add <= new_add[0];
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (drain[e]) begin
          u_side <= ent_side[e];
          u_key <= ent_key[e];
          u_base <= ent_inc[e];
          u_add <= ent_add[e];
        end
      end
    end
  end

  // READ STAGE
  logic [8:0] u_total;

  assign u_total = {1'b0, u_base} + 9'(u_add);

  always_ff @(posedge clk) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= u_valid;
  end

  always_ff @(posedge clk) begin
    r_side <= u_side;
    r_key <= u_key;
    r_inc <= u_total[8] ? 8'hff : u_total[7:0];
    r_forward_w <= r_valid && r_side == u_side && r_key == u_key;
    r_forward_w2 <= w_valid && w_side == u_side && w_key == u_key;
  end

  // MODIFY
  logic [1:0][63:0] mem_rdata;
  logic [63:0]      r_word;
  logic [7:0]       r_old;
  logic [8:0]       r_total;

  assign r_word = mem_rdata[r_side];

  always_comb begin
    if (r_forward_w)
      r_old = w_value;
    else if (r_forward_w2)
      r_old = w2_value;
    else
      r_old = r_word[8*r_key[2:0] +: 8];
  end

  assign r_total = {1'b0, r_old} + {1'b0, r_inc};

  always_ff @(posedge clk) begin
    if (rst)
      w_valid <= 1'b0;
    else
      w_valid <= r_valid;
  end

  always_ff @(posedge clk) begin
    w_side <= r_side;
    w_key <= r_key;
    w_value <= r_total[8] ? 8'hff : r_total[7:0];
    w_fresh <= r_old == 8'h00;
    w2_value <= w_value;
  end

  // CANDIDATE LISTS
  logic [1:0][CANDIDATES-1:0][KEY_BITS-1:0] cand_key;
  logic [1:0][3:0]                          cand_count;
  logic [3:0]                               cand_pointer;
  logic                                     append;

  assign append = w_valid && w_fresh && cand_count[w_side] != 4'(CANDIDATES);

  always_comb begin
    overflow = '0;
    overflow[w_side] = w_valid && w_fresh && cand_count[w_side] == 4'(CANDIDATES);
  end

  always_ff @(posedge clk) begin
    if (append)
      cand_key[w_side][cand_count[w_side][2:0]] <= w_key;
  end

  assign cand_valid = cand_pointer < cand_count[walk_side];
  assign cand_taxon = {cand_key[walk_side][cand_pointer[2:0]], 2'(BANK)};

  always_ff @(posedge clk) begin
    if (cand_restart)
      cand_pointer <= '0;
    else if (cand_take)
      cand_pointer <= cand_pointer + 4'd1;
  end

  // PENDING UPDATES
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pending[s] = (u_valid && u_side == 1'(s)) || (r_valid && r_side == 1'(s))
                   || (w_valid && w_side == 1'(s));
      for (int e = 0; e < ENTRIES; e++) begin
        pending[s] = pending[s] || (ent_valid[e] && ent_side[e] == 1'(s));
      end
    end
  end

  // CLEAR
  // After reset both tables are cleared whole. A walked side is cleared by its list, or whole after an overflow.
  logic       clear_all;
  logic       clear_side_q;
  logic       clear_whole_q;
  logic [5:0] clear_index;
  logic       clear_last;
  logic       clear_write;
  logic [5:0] clear_word;
  logic [7:0] clear_bytes;
  logic [KEY_BITS-1:0] clear_key;

  assign clear_key = cand_key[clear_side_q][clear_index[2:0]];
  assign clear_last = clear_whole_q ? clear_index == 6'd63 : 7'(clear_index) + 7'd1 >= 7'(cand_count[clear_side_q]);
  assign clear_write = clear_busy && (clear_whole_q || 7'(clear_index) < 7'(cand_count[clear_side_q]));
  assign clear_word = clear_whole_q ? clear_index : clear_key[KEY_BITS-1:3];
  assign clear_bytes = clear_whole_q ? 8'hff : 8'(1) << clear_key[2:0];

  // The next read of a walked side may start before the side's clear is done, so its updates wait here.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      side_held[s] = clear_busy && !clear_all && clear_side_q == 1'(s);
    end
  end
  assign clearing = clear_busy && clear_all;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_busy <= 1'b1;
      clear_all <= 1'b1;
      clear_whole_q <= 1'b1;
      clear_index <= '0;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
      clear_all <= 1'b0;
      clear_side_q <= clear_side;
      clear_whole_q <= clear_whole;
      clear_index <= '0;
    end else if (clear_busy) begin
      clear_busy <= !clear_last;
      clear_index <= clear_index + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_count <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (clear_busy && clear_last && (clear_all || clear_side_q == 1'(s)))
          cand_count[s] <= '0;
        else if (append && w_side == 1'(s))
          cand_count[s] <= cand_count[s] + 4'd1;
      end
    end
  end

  // WALK READS
  logic                 wreq_valid;
  logic                 wreq_side;
  logic [5:0]           wreq_word;
  logic [2:0]           wreq_byte;
  logic [2:0]           wreq_tag;
  logic                 wret_valid;
  logic                 wret_side;
  logic [2:0]           wret_byte;
  logic [2:0]           wret_tag;
  logic [63:0]          wret_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      wreq_valid <= 1'b0;
      wret_valid <= 1'b0;
      wresp_valid <= 1'b0;
    end else begin
      wreq_valid <= wread_valid;
      wret_valid <= wreq_valid;
      wresp_valid <= wret_valid;
    end
  end

  always_ff @(posedge clk) begin
    wreq_side <= walk_side;
    wreq_word <= wread_word;
    wreq_byte <= wread_byte;
    wreq_tag <= wread_tag;
    wret_side <= wreq_side;
    wret_byte <= wreq_byte;
    wret_tag <= wreq_tag;
  end

  assign wret_word = mem_rdata[wret_side];

  always_ff @(posedge clk) begin
    wresp_tag <= wret_tag;
    wresp_count <= wret_word[8*wret_byte +: 8];
    for (int b = 0; b < 8; b++) begin
      wresp_nonzero[b] <= |wret_word[8*b +: 8];
    end
  end

  // MEMORIES
  // A side is filled, walked or cleared, never two at once, so each port serves one user at a time.
  for (genvar s = 0; s < 2; s++) begin : g_side
    logic        fill_read;
    logic        fill_write;
    logic        ren;
    logic [5:0]  raddr;
    logic        wen;
    logic [5:0]  waddr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    assign fill_read = u_valid && u_side == 1'(s);
    assign fill_write = w_valid && w_side == 1'(s);
    assign ren = fill_read || (wreq_valid && wreq_side == 1'(s));
    assign raddr = fill_read ? u_key[KEY_BITS-1:3] : wreq_word;
    assign wen = fill_write || (clear_write && (clear_all || clear_side_q == 1'(s)));
    assign waddr = fill_write ? w_key[KEY_BITS-1:3] : clear_word;
    assign wdata = fill_write ? {8{w_value}} : 64'h0;

    always_comb begin
      for (int b = 0; b < 8; b++) begin
        wmask[8*b +: 8] = fill_write ? {8{w_key[2:0] == 3'(b)}} : {8{clear_bytes[b]}};
      end
    end

    kmc_sram_64x64 u_table (
      .clk         (clk),
      .scan_en     (scan_en),
      .ren         (ren),
      .raddr       (raddr),
      .rdata       (mem_rdata[s]),
      .wen         (wen),
      .waddr       (waddr),
      .wdata       (wdata),
      .wmask       (wmask),
      .bist_select (bist_select),
      .bist_op     (bist_op),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[s])
    );

    // Filling and walking one side in the same cycle is a control fault.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fill_read && wreq_valid && wreq_side == 1'(s)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !((fill_read || fill_write) && side_held[s]));
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(clear_start && clear_side == 1'(s) && (fill_read || fill_write || |(ent_valid & (s == 1 ? ent_side : ~ent_side)))));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fill_write && clear_write && (clear_all || clear_side_q == 1'(s))));
  end

  // LATENCY
  // A hit that finds the buffer empty and no write to its word ahead is written three edges after it is taken.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(bypass, 3) |-> w_valid && w_side == $past(new_side[0], 3) && w_key == $past(new_key[0], 3));

endmodule
