// Engine registers and the table writes that ring commands make.
module kmc_regs (
  input  logic         clk,
  input  logic         rst,
  // command from the bridge
  input  logic         core_start,
  input  logic         core_write,
  input  logic [31:0]  core_addr,
  input  logic [127:0] core_data,
  output logic         core_done,
  output logic [31:0]  core_read_data,
  // engine state
  input  logic         clearing,
  input  logic         bist_active,      // self-test pending or running
  input  logic         engine_idle,
  input  logic [31:0]  results_count,
  output logic         run,
  output logic [3:0]   state,
  output logic [10:0]  min_score,
  // bucket writes
  output logic         tload_valid,
  output logic [1:0]   tload_bank,
  output logic [7:0]   tload_bucket,
  output logic [127:0] tload_data,
  // parent writes
  output logic         pload_valid,
  output logic [7:0]   pload_word,
  output logic [127:0] pload_data,
  input  logic         pload_ready
);

  localparam logic [31:0] IDENTIFICATION = 32'h4B4D_0001;

  // ADDRESS DECODE
  logic select_control;
  logic select_minimum;
  logic select_bucket;
  logic select_parent;

  assign select_control = core_addr == 32'h0000_0001;
  assign select_minimum = core_addr == 32'h0000_0004;
  assign select_bucket  = core_addr[31:10] == 22'h4;    // 0x1000 to 0x13FF
  assign select_parent  = core_addr[31:8] == 24'h20;    // 0x2000 to 0x20FF

  // CONTROL AND STATE
  always_ff @(posedge clk) begin
    if (rst)
      run <= 1'b0;
    else if (core_start && core_write && select_control)
      run <= core_data[0];
  end

  assign state = {run, engine_idle, bist_active, clearing};

  // MINIMUM SCORE
  always_ff @(posedge clk) begin
    if (rst)
      min_score <= '0;
    else if (core_start && core_write && select_minimum)
      min_score <= core_data[10:0];
  end

  // BUCKET WRITE
  // The fields come straight from the bridge registers, which hold still until the next command.
  always_ff @(posedge clk) begin
    if (rst)
      tload_valid <= 1'b0;
    else
      tload_valid <= core_start && core_write && select_bucket;
  end

  assign tload_bank   = core_addr[9:8];
  assign tload_bucket = core_addr[7:0];
  assign tload_data   = core_data;

  // PARENT WRITE
  always_ff @(posedge clk) begin
    if (rst)
      pload_valid <= 1'b0;
    else if (core_start && core_write && select_parent)
      pload_valid <= 1'b1;
    else if (pload_ready)
      pload_valid <= 1'b0;
  end

  assign pload_word = core_addr[7:0];
  assign pload_data = core_data;

  // READ AND COMPLETION
  logic [31:0] read_value;

  always_comb begin
    case (core_addr)
      32'h0000_0000: read_value = IDENTIFICATION;
      32'h0000_0001: read_value = {31'd0, run};
      32'h0000_0002: read_value = {28'd0, state};
      32'h0000_0003: read_value = results_count;
      32'h0000_0004: read_value = {21'd0, min_score};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      core_done <= 1'b0;
    else
      core_done <= (core_start && !(core_write && select_parent)) || (pload_valid && pload_ready);
  end

  always_ff @(posedge clk) begin
    if (core_start && !core_write)
      core_read_data <= read_value;
  end

endmodule
