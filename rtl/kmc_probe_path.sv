// Probe path from the read port to the lane hit queues.
module kmc_probe_path #(
  parameter int LANES = 4
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        scan_en,

  // READ STREAM
  input  logic                                        rd_valid,
  output logic                                        rd_ready,
  input  logic [127:0]                                rd_data,
  input  logic [kmc_pkg::TAG_BITS-1:0]                rd_tag,
  input  logic                                        rd_last,
  input  logic [6:0]                                  rd_bases,
  input  logic                                        read_enable,
  input  logic                                        run,
  output logic                                        read_idle,
  output logic [kmc_pkg::TAG_BITS-1:0]                last_tag,
  output logic                                        read_taken,

  // STEPS
  output logic                                        step_valid,
  output logic                                        step_side,
  output logic [2:0]                                  step_kmers,
  output logic                                        step_last,
  output logic [kmc_pkg::TAG_BITS-1:0]                step_tag,
  input  logic [1:0]                                  side_ready,

  // BUCKET WRITES
  input  logic                                        tload_valid,
  input  logic [1:0]                                  tload_bank,
  input  logic [kmc_pkg::BUCKET_BITS-1:0]             tload_bucket,
  input  logic [127:0]                                tload_data,

  // HITS AND RETIRES
  output logic [LANES-1:0]                            hit_valid,
  output logic [LANES-1:0]                            hit_side,
  output logic [LANES-1:0][kmc_pkg::TAXON_BITS-1:0]   hit_taxon,
  input  logic [LANES-1:0]                            hit_ready,
  output logic [LANES-1:0]                            retire_valid,
  output logic [LANES-1:0]                            retire_side,

  // SELF-TEST
  input  logic                                        bist_select,
  input  kmc_pkg::bist_op_t                           bist_op,
  input  logic                                        bist_clear,
  output logic [kmc_pkg::BANKS-1:0]                   bist_fail
);

  localparam int BANKS = kmc_pkg::BANKS;
  localparam int WINDOW = 6;  // four pending probes and two on their way from the extractor
  localparam int QUEUE = 6;   // hit queue entries, one per cycle from grant to retire

  // EXTRACTOR
  logic [LANES-1:0]                          kmer_valid;
  logic [LANES-1:0][kmc_pkg::KMER_BITS-1:0]  kmer;
  logic [LANES-1:0]                          credit_return;

  kmc_extractor #(
    .LANES   (LANES),
    .CREDITS (WINDOW)
  ) u_extractor (
    .clk           (clk),
    .rst           (rst),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_tag        (rd_tag),
    .rd_last       (rd_last),
    .rd_bases      (rd_bases),
    .read_enable   (read_enable),
    .run           (run),
    .read_idle     (read_idle),
    .last_tag      (last_tag),
    .read_taken    (read_taken),
    .step_valid    (step_valid),
    .step_side     (step_side),
    .step_kmers    (step_kmers),
    .step_last     (step_last),
    .step_tag      (step_tag),
    .side_ready    (side_ready),
    .kmer_valid    (kmer_valid),
    .kmer          (kmer),
    .credit_return (credit_return)
  );

  // HASH
  logic [LANES-1:0][1:0]                       kmer_bank;
  logic [LANES-1:0][kmc_pkg::BUCKET_BITS-1:0]  kmer_bucket;
  logic [LANES-1:0][kmc_pkg::FP_BITS-1:0]      kmer_fingerprint;

  for (genvar l = 0; l < LANES; l++) begin : g_hash
    kmc_hash u_hash (
      .kmer        (kmer[l]),
      .bank        (kmer_bank[l]),
      .bucket      (kmer_bucket[l]),
      .fingerprint (kmer_fingerprint[l])
    );
  end

  // PROBE CROSSBAR
  logic [BANKS-1:0]                            request_ce;
  logic [BANKS-1:0]                            request_we;
  logic [BANKS-1:0][kmc_pkg::BUCKET_BITS-1:0]  request_bucket;
  logic [127:0]                                write_data;
  logic [LANES-1:0]                            issue_valid;
  logic [LANES-1:0][1:0]                       issue_bank;
  logic [LANES-1:0][kmc_pkg::FP_BITS-1:0]      issue_fingerprint;
  logic [LANES-1:0]                            issue_side;
  logic [LANES-1:0]                            window_empty;

  kmc_probe_xbar #(
    .LANES  (LANES),
    .WINDOW (WINDOW),
    .QUEUE  (QUEUE)
  ) u_probe_xbar (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .kmer_valid        (kmer_valid),
    .kmer_side         (step_side),
    .kmer_bank         (kmer_bank),
    .kmer_bucket       (kmer_bucket),
    .kmer_fingerprint  (kmer_fingerprint),
    .credit_return     (credit_return),
    .tload_valid       (tload_valid),
    .tload_bank        (tload_bank),
    .tload_bucket      (tload_bucket),
    .tload_data        (tload_data),
    .request_ce        (request_ce),
    .request_we        (request_we),
    .request_bucket    (request_bucket),
    .write_data        (write_data),
    .issue_valid       (issue_valid),
    .issue_bank        (issue_bank),
    .issue_fingerprint (issue_fingerprint),
    .issue_side        (issue_side),
    .retire_valid      (retire_valid),
    .window_empty      (window_empty)
  );

  // TABLE BANKS
  logic [BANKS-1:0][127:0] bank_word;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    kmc_table_bank u_bank (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .request_ce     (request_ce[b]),
      .request_we     (request_we[b]),
      .request_bucket (request_bucket[b]),
      .write_data     (write_data),
      .word           (bank_word[b]),
      .bist_select    (bist_select),
      .bist_op        (bist_op),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[b])
    );
  end

  // BUCKET CROSSBAR
  logic [LANES-1:0][1:0]    word_bank;
  logic [LANES-1:0][127:0]  lane_word;

  kmc_bucket_xbar #(
    .LANES (LANES)
  ) u_bucket_xbar (
    .bank_word (bank_word),
    .lane_bank (word_bank),
    .lane_word (lane_word)
  );

  // COMPARE AND HIT QUEUES
  logic [LANES-1:0]                           result_valid;
  logic [LANES-1:0]                           result_hit;
  logic [LANES-1:0]                           result_side;
  logic [LANES-1:0][kmc_pkg::TAXON_BITS-1:0]  result_taxon;
  logic [LANES-1:0]                           queue_empty;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kmc_compare u_compare (
      .clk               (clk),
      .rst               (rst),
      .issue_valid       (issue_valid[l]),
      .issue_bank        (issue_bank[l]),
      .issue_fingerprint (issue_fingerprint[l]),
      .issue_side        (issue_side[l]),
      .word_bank         (word_bank[l]),
      .word              (lane_word[l]),
      .result_valid      (result_valid[l]),
      .result_hit        (result_hit[l]),
      .result_side       (result_side[l]),
      .result_taxon      (result_taxon[l])
    );

    kmc_hit_queue #(
      .DEPTH (QUEUE)
    ) u_hit_queue (
      .clk          (clk),
      .rst          (rst),
      .result_valid (result_valid[l]),
      .result_hit   (result_hit[l]),
      .result_side  (result_side[l]),
      .result_taxon (result_taxon[l]),
      .hit_valid    (hit_valid[l]),
      .hit_side     (hit_side[l]),
      .hit_taxon    (hit_taxon[l]),
      .hit_ready    (hit_ready[l]),
      .retire_valid (retire_valid[l]),
      .retire_side  (retire_side[l]),
      .queue_empty  (queue_empty[l])
    );

    // LATENCY CHECK
    // A k-mer in the extractor register that finds its lane window empty, is
    // granted in the next cycle, and then finds the hit queue empty and
    // hit_ready high leaves the lane at edge 7.
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      $past(kmer_valid[l] && window_empty[l], 6) && $past(issue_valid[l], 5) && $past(queue_empty[l]) && hit_ready[l]
      |-> retire_valid[l]);
  end

endmodule
