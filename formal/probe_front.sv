// Extractor, lane hashes and probe crossbar of the probe path, wired as in kmc_probe_path.
module kmc_probe_front #(
  parameter int LANES = 5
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

  // BANK REQUESTS
  output logic [kmc_pkg::BANKS-1:0]                             request_ce,
  output logic [kmc_pkg::BANKS-1:0]                             request_we,
  output logic [kmc_pkg::BANKS-1:0][kmc_pkg::BUCKET_BITS-1:0]   request_bucket,
  output logic [127:0]                                          write_data,

  // LANE ISSUES
  output logic [LANES-1:0]                            issue_valid,
  output logic [LANES-1:0][1:0]                       issue_bank,
  output logic [LANES-1:0][kmc_pkg::FP_BITS-1:0]      issue_fingerprint,
  output logic [LANES-1:0]                            issue_side,
  input  logic [LANES-1:0]                            retire_valid,
  output logic [LANES-1:0]                            window_empty
);

  localparam int WINDOW = 6;
  localparam int QUEUE = 6;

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

endmodule
