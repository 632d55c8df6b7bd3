// Lane compare unit that matches a fingerprint against the slots of its bucket.
module kmc_compare (
  input  logic                              clk,
  input  logic                              rst,

  // ISSUE
  input  logic                              issue_valid,
  input  logic [1:0]                        issue_bank,
  input  logic [kmc_pkg::FP_BITS-1:0]       issue_fingerprint,
  input  logic                              issue_side,

  // BUCKET WORD
  output logic [1:0]                        word_bank,
  input  logic [127:0]                      word,

  // RESULT
  output logic                              result_valid,
  output logic                              result_hit,
  output logic                              result_side,
  output logic [kmc_pkg::TAXON_BITS-1:0]    result_taxon
);

  localparam int STAGES = 3;  // request, memory and bank output registers

  // DELAY LINE
  logic [STAGES-1:0]                              stage_valid;
  logic [STAGES-1:0][1:0]                         stage_bank;
  logic [STAGES-1:0][kmc_pkg::FP_BITS-1:0]        stage_fingerprint;
  logic [STAGES-1:0]                              stage_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
    end
  end

  // Each stage loads only behind a valid probe, so an idle lane clocks no data register.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_bank[0] <= issue_bank;
      stage_fingerprint[0] <= issue_fingerprint;
      stage_side[0] <= issue_side;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (stage_valid[s-1]) begin
        stage_bank[s] <= stage_bank[s-1];
        stage_fingerprint[s] <= stage_fingerprint[s-1];
        stage_side[s] <= stage_side[s-1];
      end
    end
  end

  assign word_bank = stage_bank[STAGES-1];

  // COMPARE REGISTER
  logic                         compare_valid;
  kmc_pkg::slot_t [kmc_pkg::SLOTS-1:0] compare_word;
  logic [kmc_pkg::FP_BITS-1:0]  compare_fingerprint;
  logic                         compare_side;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[STAGES-1]) begin
      compare_word <= word;
      compare_fingerprint <= stage_fingerprint[STAGES-1];
      compare_side <= stage_side[STAGES-1];
    end
  end

  // SLOT MATCH
  logic [kmc_pkg::SLOTS-1:0] match;

  always_comb begin
    result_taxon = '0;
    for (int s = 0; s < kmc_pkg::SLOTS; s++) begin
      match[s] = compare_word[s].valid && compare_word[s].fingerprint == compare_fingerprint;
    end
    for (int s = kmc_pkg::SLOTS - 1; s >= 0; s--) begin
      if (match[s]) begin
        result_taxon = compare_word[s].taxon;
      end
    end
  end

  assign result_valid = compare_valid;
  assign result_hit = match != '0;
  assign result_side = compare_side;

endmodule
