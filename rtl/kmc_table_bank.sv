// One table bank with its request and output registers.
module kmc_table_bank (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  // REQUEST
  input  logic                             request_ce,
  input  logic                             request_we,
  input  logic [kmc_pkg::BUCKET_BITS-1:0]  request_bucket,
  input  logic [127:0]                     write_data,

  // BUCKET WORD
  output logic [127:0]                     word,

  // SELF-TEST
  input  logic                             bist_select,
  input  kmc_pkg::bist_op_t                bist_op,
  input  logic                             bist_clear,
  output logic                             bist_fail
);

  // REQUEST REGISTER
  logic                            memory_ce;
  logic                            memory_we;
  logic [kmc_pkg::BUCKET_BITS-1:0] memory_addr;
  logic [127:0]                    read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_ce <= 1'b0;
      memory_we <= 1'b0;
    end else begin
      memory_ce <= request_ce;
      memory_we <= request_we;
    end
  end

  always_ff @(posedge clk) begin
    memory_addr <= request_bucket;
  end

  // TABLE MEMORY
  kmc_sram_256x128 u_sram (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (memory_ce),
    .we          (memory_we),
    .addr        (memory_addr),
    .wdata       (write_data),
    .rdata       (read_data),
    .bist_select (bist_select),
    .bist_op     (bist_op),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // OUTPUT REGISTER
  // The word loads only in the cycle after a functional read. A lane takes it one edge later, so it sees
  // the word of its own read whatever the memory shows in other cycles.
  logic read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
    end else begin
      read_done <= memory_ce && !memory_we && !bist_select;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      word <= read_data;
    end
  end

endmodule
