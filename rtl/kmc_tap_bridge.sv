// Four-phase handshakes for the snapshot and self-test requests from the test clock to the core.
module kmc_tap_bridge (
  // test clock side
  input  logic        tck,
  input  logic        trst_n,
  input  logic        snapshot_request,
  input  logic        start_request,
  output logic [63:0] status_snapshot,
  output logic [31:0] mbist_snapshot,
  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        snapshot_take,     // one-cycle pulse, sample now
  input  logic [63:0] status_word,       // sampled, held until the next take
  input  logic [31:0] mbist_word,
  output logic        bist_start         // one-cycle pulse
);

  // TEST CLOCK SIDE
  logic tap_reset;
  logic snapshot_pending;
  logic snapshot_open;
  logic start_pending;
  logic start_open;
  logic snapshot_ack_seen;
  logic start_ack_seen;
  logic snapshot_ack;
  logic start_ack;

  assign tap_reset = !trst_n;

  kmc_sync #(.WIDTH(2), .ASYNC_RESET(1'b1)) u_tap_sync (
    .clk (tck),
    .rst (tap_reset),
    .d   ({snapshot_ack, start_ack}),
    .q   ({snapshot_ack_seen, start_ack_seen})
  );

  // A request is taken at the falling edge in its Update state, as IEEE 1149.1 updates there, so it
  // opens even if tck then stops low. It opens at once if the previous handshake has closed, and
  // otherwise waits as pending. The snapshot registers load at the edge that closes the request, so
  // they share the falling edge. The acknowledge synchronizer stays on the rising edge, half a period
  // ahead of the flops that read it.
  logic snapshot_free;
  logic start_free;

  assign snapshot_free = !snapshot_open && !snapshot_ack_seen;
  assign start_free    = !start_open && !start_ack_seen;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_open    <= 1'b0;
    end else begin
      if (snapshot_request && !snapshot_free)
        snapshot_pending <= 1'b1;
      else if (snapshot_free)
        snapshot_pending <= 1'b0;

      if (snapshot_free && (snapshot_request || snapshot_pending))
        snapshot_open <= 1'b1;
      else if (snapshot_open && snapshot_ack_seen)
        snapshot_open <= 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_snapshot <= 64'd0;
      mbist_snapshot  <= 32'd0;
    end else if (snapshot_open && snapshot_ack_seen) begin
      status_snapshot <= status_word;
      mbist_snapshot  <= mbist_word;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      start_open    <= 1'b0;
    end else begin
      if (start_request && !start_free)
        start_pending <= 1'b1;
      else if (start_free)
        start_pending <= 1'b0;

      if (start_free && (start_request || start_pending))
        start_open <= 1'b1;
      else if (start_open && start_ack_seen)
        start_open <= 1'b0;
    end
  end

  // CORE SIDE
  // The request synchronizer has no reset, so a request left open is served after a core reset,
  // and the acknowledge is kept through the reset while its request is still up.
  logic snapshot_seen;
  logic start_seen;

  kmc_sync #(.WIDTH(2)) u_core_sync (
    .clk (clk),
    .rst (1'b0),
    .d   ({snapshot_open, start_open}),
    .q   ({snapshot_seen, start_seen})
  );

  assign snapshot_take = snapshot_seen && !snapshot_ack && !rst;
  assign bist_start    = start_seen && !start_ack && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      snapshot_ack <= snapshot_ack && snapshot_seen;
      start_ack    <= start_ack && start_seen;
    end else begin
      snapshot_ack <= snapshot_seen;
      start_ack    <= start_seen;
    end
  end

endmodule
