// Register file of 64 x 64 bits, one read and one write port, with the self-test multiplexers and compare.
module kmc_sram_64x64 (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               ren,
  input  logic [5:0]         raddr,
  output logic [63:0]        rdata,
  input  logic               wen,
  input  logic [5:0]         waddr,
  input  logic [63:0]        wdata,
  input  logic [63:0]        wmask,
  input  logic               bist_select,
  input  kmc_pkg::bist_op_t  bist_op,
  input  logic               bist_clear,
  output logic               bist_fail
);

  // SELF-TEST OPERATION
  // Operations above word 63 are dropped, so the 256-word sequence visits each word here once per element.
  logic bist_in_range;
  logic bist_read;
  logic bist_write;

  assign bist_in_range = bist_op.valid && (bist_op.addr[7:6] == 2'b00);
  assign bist_read     = bist_in_range && !bist_op.write;
  assign bist_write    = bist_in_range && bist_op.write;

  // MACRO PINS
  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  assign macro_ren   = bist_select ? bist_read : ren;
  assign macro_raddr = bist_select ? bist_op.addr[5:0] : raddr;
  assign macro_wen   = bist_select ? bist_write : wen;
  assign macro_waddr = bist_select ? bist_op.addr[5:0] : waddr;
  assign macro_wdata = bist_select ? {64{bist_op.data}} : wdata;
  assign macro_wmask = bist_select ? {64{1'b1}} : wmask;

  // MACRO CLOCKS
  // Each port draws its clock power on every edge, enabled or not, so each clock runs only in cycles
  // with an access on its port. The test enable opens the gates in shift and capture.
  logic read_clk;
  logic write_clk;

  kmc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  kmc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (read_clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (write_clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // SELF-TEST COMPARE
  logic compare_pending;
  logic compare_data;
  logic mismatch;

  always_ff @(posedge clk) begin
    compare_pending <= bist_select && bist_read;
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
