// Clock, input timing, assumptions and assertions of the self-test sequencer miters.
module kmc_mbist_checks (
  output reg              clk,
  input  wire [19:0]      inputs,
  input  wire             rst,
  input  wire             long_reset,
  input  wire             start_equal,
  input  wire             inputs_allowed,
  input  wire             ports_equal,
  input  wire             invariants_hold
);

  // CLOCK AND STEP COUNT
  // One solver step is half a clock period, and the clock is low in the first step.
  reg [2:0]  step = 3'd0;
  reg [19:0] inputs_before;

  initial clk = 1'b0;

  always @($global_clock) begin
    clk           <= !clk;
    inputs_before <= inputs;
    if (step != 3'd4)
      step <= step + 3'd1;
  end

  // CHECKS
  // Inputs change only while the clock is low, as if launched from the falling edge, to avoid a race
  // between the flops and the clock gate's latch at the rising edge.
  always @* begin
    if (clk)
      inputs_stable: assume (inputs == inputs_before);
    if (step == 3'd0)
      common_start: assume (start_equal);
    if (step == 3'd0 || long_reset && step < 3'd4)
      reset_first: assume (rst);
    if (long_reset && step == 3'd4)
      reset_after: assume (!rst);
    input_bound: assume (inputs_allowed);
    if (step != 3'd0) begin
      ports: assert (ports_equal);
      invariants: assert (invariants_hold);
    end
  end

endmodule
