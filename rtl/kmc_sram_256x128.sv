// Single-port 256 x 128 table memory with the self-test multiplexers and compare.
module kmc_sram_256x128 (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               ce,
  input  logic               we,
  input  logic [7:0]         addr,
  input  logic [127:0]       wdata,
  output logic [127:0]       rdata,
  input  logic               bist_select,
  input  kmc_pkg::bist_op_t  bist_op,
  input  logic               bist_clear,
  output logic               bist_fail
);

  // MACRO PINS
  logic         macro_ce;
  logic         macro_we;
  logic [7:0]   macro_addr;
  logic [127:0] macro_wdata;

  assign macro_ce    = bist_select ? bist_op.valid : ce;
  assign macro_we    = bist_select ? bist_op.write : we;
  assign macro_addr  = bist_select ? bist_op.addr : addr;
  assign macro_wdata = bist_select ? {128{bist_op.data}} : wdata;

  // MACRO CLOCK
  // The macro draws its clock power on every edge, enabled or not, so its clock runs only in cycles
  // with an access. The test enable opens the gate in shift and capture.
  logic macro_clk;

  kmc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // SELF-TEST COMPARE
  logic compare_pending;
  logic compare_data;
  logic mismatch;

  always_ff @(posedge clk) begin
    compare_pending <= bist_select && bist_op.valid && !bist_op.write;
    compare_data    <= bist_op.data;
  end

  assign mismatch = compare_data ? !(&rdata) : |rdata;

  always_ff @(posedge clk) begin
    if (bist_clear)
      bist_fail <= 1'b0;
    else if (compare_pending && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
