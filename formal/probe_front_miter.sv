// Probe front beside its copy with the lane 4 k-mer register loading at every step, outputs compared.
module kmc_probe_front_miter
  import kmc_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          rd_valid,
  input  logic [127:0]                  rd_data,
  input  logic [TAG_BITS-1:0]           rd_tag,
  input  logic                          rd_last,
  input  logic [6:0]                    rd_bases,
  input  logic                          read_enable,
  input  logic                          run,
  input  logic [1:0]                    side_ready,
  input  logic                          tload_valid,
  input  logic [1:0]                    tload_bank,
  input  logic [BUCKET_BITS-1:0]        tload_bucket,
  input  logic [127:0]                  tload_data,
  input  logic [LANES-1:0]              retire_valid
);

  localparam int WINDOW = 6;

  typedef struct packed {
    logic [BANKS-1:0]        bank;
    logic [BUCKET_BITS-1:0]  bucket;
    logic [FP_BITS-1:0]      fingerprint;
    logic                    side;
  } kmc_probe_entry_t;   // window entry of the probe crossbar

  // BOTH COPIES
  typedef struct packed {
    logic                                 rd_ready;
    logic                                 read_idle;
    logic [TAG_BITS-1:0]                  last_tag;
    logic                                 read_taken;
    logic                                 step_valid;
    logic                                 step_side;
    logic [2:0]                           step_kmers;
    logic                                 step_last;
    logic [TAG_BITS-1:0]                  step_tag;
    logic [BANKS-1:0]                     request_ce;
    logic [BANKS-1:0]                     request_we;
    logic [BANKS-1:0][BUCKET_BITS-1:0]    request_bucket;
    logic [127:0]                         write_data;
    logic [LANES-1:0]                     issue_valid;
    logic [LANES-1:0][1:0]                issue_bank;
    logic [LANES-1:0][FP_BITS-1:0]        issue_fingerprint;
    logic [LANES-1:0]                     issue_side;
    logic [LANES-1:0]                     window_empty;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  kmc_probe_front #(.LANES(LANES)) original (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_ready          (original_out.rd_ready),
    .rd_data           (rd_data),
    .rd_tag            (rd_tag),
    .rd_last           (rd_last),
    .rd_bases          (rd_bases),
    .read_enable       (read_enable),
    .run               (run),
    .read_idle         (original_out.read_idle),
    .last_tag          (original_out.last_tag),
    .read_taken        (original_out.read_taken),
    .step_valid        (original_out.step_valid),
    .step_side         (original_out.step_side),
    .step_kmers        (original_out.step_kmers),
    .step_last         (original_out.step_last),
    .step_tag          (original_out.step_tag),
    .side_ready        (side_ready),
    .tload_valid       (tload_valid),
    .tload_bank        (tload_bank),
    .tload_bucket      (tload_bucket),
    .tload_data        (tload_data),
    .request_ce        (original_out.request_ce),
    .request_we        (original_out.request_we),
    .request_bucket    (original_out.request_bucket),
    .write_data        (original_out.write_data),
    .issue_valid       (original_out.issue_valid),
    .issue_bank        (original_out.issue_bank),
    .issue_fingerprint (original_out.issue_fingerprint),
    .issue_side        (original_out.issue_side),
    .retire_valid      (retire_valid),
    .window_empty      (original_out.window_empty)
  );

  kmc_probe_front_mutant #(.LANES(LANES)) mutant (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .rd_valid          (rd_valid),
    .rd_ready          (mutant_out.rd_ready),
    .rd_data           (rd_data),
    .rd_tag            (rd_tag),
    .rd_last           (rd_last),
    .rd_bases          (rd_bases),
    .read_enable       (read_enable),
    .run               (run),
    .read_idle         (mutant_out.read_idle),
    .last_tag          (mutant_out.last_tag),
    .read_taken        (mutant_out.read_taken),
    .step_valid        (mutant_out.step_valid),
    .step_side         (mutant_out.step_side),
    .step_kmers        (mutant_out.step_kmers),
    .step_last         (mutant_out.step_last),
    .step_tag          (mutant_out.step_tag),
    .side_ready        (side_ready),
    .tload_valid       (tload_valid),
    .tload_bank        (tload_bank),
    .tload_bucket      (tload_bucket),
    .tload_data        (tload_data),
    .request_ce        (mutant_out.request_ce),
    .request_we        (mutant_out.request_we),
    .request_bucket    (mutant_out.request_bucket),
    .write_data        (mutant_out.write_data),
    .issue_valid       (mutant_out.issue_valid),
    .issue_bank        (mutant_out.issue_bank),
    .issue_fingerprint (mutant_out.issue_fingerprint),
    .issue_side        (mutant_out.issue_side),
    .retire_valid      (retire_valid),
    .window_empty      (mutant_out.window_empty)
  );

  // MUTANT REGISTERS
  // The proof rewires the netlist so that the mutant's logic reads the original's registers, and its own
  // flops drive these signals instead. The invariants below show that the two stay equal, which is
  // what makes the rewiring sound. Lane 4 of the k-mers and of the window entries keeps its own flops,
  // because only their valid parts are equal.
  logic [1:0]                                  own_beat_count;
  logic [1:0][127:0]                           own_beat_data;
  logic [1:0]                                  own_beat_last;
  logic [1:0][7:0]                             own_beat_end;
  logic [1:0][TAG_BITS-1:0]                    own_beat_tag;
  logic                                        own_window_valid;
  logic [2*(LANES+KMER_BASES-1)-1:0]           own_window_bases;
  logic [LANES-1:0]                            own_window_lanes;
  logic [2:0]                                  own_window_kmers;
  logic                                        own_window_last;
  logic                                        own_window_first;
  logic [TAG_BITS-1:0]                         own_window_tag;
  logic [5:0]                                  own_offset;
  logic                                        own_form_first;
  logic                                        own_side;
  logic                                        own_port_open;
  logic [LANES-1:0][2:0]                       own_credit;
  logic [TAG_BITS-1:0]                         own_last_tag;
  logic                                        own_read_taken;
  logic                                        own_step_valid;
  logic                                        own_step_side;
  logic [2:0]                                  own_step_kmers;
  logic                                        own_step_last;
  logic [TAG_BITS-1:0]                         own_step_tag;
  logic [LANES-1:0]                            own_kmer_valid;
  logic [LANES-1:0][KMER_BITS-1:0]             own_kmer;
  logic [LANES-1:0][WINDOW-1:0]                own_entry_valid;
  logic [LANES-1:0]                            own_turn;
  logic [LANES-1:0][2:0]                       own_queue_credit;
  kmc_probe_entry_t [LANES-1:0][WINDOW-1:0] own_entry;

  // MUTANT MATCHER INPUTS
  // Cut the same way, because the matcher reads the entries of lane 4 only where they are valid.
  logic [LANES-1:0][BANKS-1:0]                   own_want;
  logic [LANES-1:0][BANKS-1:0]                   own_prefer;
  logic [LANES-1:0][BANKS-1:0][WINDOW-1:0]       own_oldest;
  logic [LANES-1:0][BANKS-1:0][BUCKET_BITS-1:0]  own_bank_bucket;

  logic shared_equal;

  assign shared_equal = own_beat_count == original.u_extractor.beat_count
    && own_beat_data == original.u_extractor.beat_data
    && own_beat_last == original.u_extractor.beat_last
    && own_beat_end == original.u_extractor.beat_end
    && own_beat_tag == original.u_extractor.beat_tag
    && own_window_valid == original.u_extractor.window_valid
    && own_window_bases == original.u_extractor.window_bases
    && own_window_lanes == original.u_extractor.window_lanes
    && own_window_kmers == original.u_extractor.window_kmers
    && own_window_last == original.u_extractor.window_last
    && own_window_first == original.u_extractor.window_first
    && own_window_tag == original.u_extractor.window_tag
    && own_offset == original.u_extractor.offset
    && own_form_first == original.u_extractor.form_first
    && own_side == original.u_extractor.side
    && own_port_open == original.u_extractor.port_open
    && own_credit == original.u_extractor.credit
    && own_last_tag == original.u_extractor.last_tag
    && own_read_taken == original.u_extractor.read_taken
    && own_step_valid == original.u_extractor.step_valid
    && own_step_side == original.u_extractor.step_side
    && own_step_kmers == original.u_extractor.step_kmers
    && own_step_last == original.u_extractor.step_last
    && own_step_tag == original.u_extractor.step_tag
    && own_kmer_valid == original.u_extractor.kmer_valid
    && own_entry_valid == original.u_probe_xbar.entry_valid
    && own_turn == original.u_probe_xbar.turn
    && own_queue_credit == original.u_probe_xbar.queue_credit;

  logic matcher_equal;

  assign matcher_equal = own_want == original.u_probe_xbar.want
    && own_prefer == original.u_probe_xbar.prefer
    && own_oldest == original.u_probe_xbar.oldest
    && own_bank_bucket == original.u_probe_xbar.bank_bucket;

  // COMMON START
  // Both copies power up in the same free state, and no reset is needed.
  logic started = 1'b0;
  logic start_equal;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign start_equal = shared_equal
    && own_kmer == original.u_extractor.kmer
    && own_entry == original.u_probe_xbar.entry
    && mutant.u_probe_xbar.write_data == original.u_probe_xbar.write_data
    && mutant.u_probe_xbar.u_write_gate.u_icg.enable_latched == original.u_probe_xbar.u_write_gate.u_icg.enable_latched;

  // INVARIANTS
  logic                         kmer_holds;
  logic [LANES-1:0][WINDOW-1:0] entry_holds;
  logic                         invariants_hold;

  assign kmer_holds = own_kmer[LANES-2:0] == original.u_extractor.kmer[LANES-2:0]
    && (!original.u_extractor.kmer_valid[LANES-1] || own_kmer[LANES-1] == original.u_extractor.kmer[LANES-1]);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar j = 0; j < WINDOW; j++) begin : g_entry
      if (l < LANES - 1) begin : g_shared
        assign entry_holds[l][j] = own_entry[l][j] == original.u_probe_xbar.entry[l][j];
      end else begin : g_own
        assign entry_holds[l][j] = !original.u_probe_xbar.entry_valid[l][j]
          || own_entry[l][j] == original.u_probe_xbar.entry[l][j];
      end
    end
  end

  assign invariants_hold = shared_equal && matcher_equal && kmer_holds && &entry_holds
    && mutant.u_probe_xbar.write_data == original.u_probe_xbar.write_data
    && mutant.u_probe_xbar.u_write_gate.u_icg.enable_latched == original.u_probe_xbar.u_write_gate.u_icg.enable_latched;

  // CHECKS
  kmc_formal_checks checks (
    .first_cycle     (!started),
    .start_equal     (start_equal),
    .inputs_allowed  (1'b1),
    .ports_equal     (original_out == mutant_out),
    .invariants_hold (invariants_hold)
  );

endmodule
