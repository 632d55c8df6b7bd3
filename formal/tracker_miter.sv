// Read tracker beside its copy with bit 7 of the outstanding count held at 0, outputs compared.
module kmc_tracker_miter
  import kmc_pkg::*;
#(
  parameter int LANES = 5,
  parameter int IN_FLIGHT = 65,   // per lane six window credits, six queue credits and the retire register
  parameter bit BOUNDED = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  step_valid,
  input  logic                  step_side,
  input  logic [2:0]            step_kmers,
  input  logic                  step_last,
  input  logic [TAG_BITS-1:0]   step_tag,
  input  logic [LANES-1:0]      hit_taken,
  input  logic [LANES-1:0]      hit_side,
  input  logic [LANES-1:0]      retire_valid,
  input  logic [LANES-1:0]      retire_side,
  input  logic [1:0]            bank_pending,
  input  logic [1:0]            bank_overflow,
  input  logic                  clearing,
  input  logic [1:0]            walk_start,
  input  logic [1:0]            side_released
);

  // BOTH COPIES
  logic [1:0]                 original_side_ready,    mutant_side_ready;
  logic [1:0]                 original_complete,      mutant_complete;
  logic [1:0]                 original_open,          mutant_open;
  logic [1:0][TAG_BITS-1:0]   original_read_tag,      mutant_read_tag;
  logic [1:0][11:0]           original_read_kmers,    mutant_read_kmers;
  logic [1:0][9:0]            original_read_hits,     mutant_read_hits;
  logic [1:0]                 original_read_overflow, mutant_read_overflow;

  kmc_read_tracker #(.LANES(LANES)) original (
    .clk           (clk),
    .rst           (rst),
    .step_valid    (step_valid),
    .step_side     (step_side),
    .step_kmers    (step_kmers),
    .step_last     (step_last),
    .step_tag      (step_tag),
    .hit_taken     (hit_taken),
    .hit_side      (hit_side),
    .retire_valid  (retire_valid),
    .retire_side   (retire_side),
    .side_ready    (original_side_ready),
    .bank_pending  (bank_pending),
    .bank_overflow (bank_overflow),
    .clearing      (clearing),
    .complete      (original_complete),
    .walk_start    (walk_start),
    .side_released (side_released),
    .open          (original_open),
    .read_tag      (original_read_tag),
    .read_kmers    (original_read_kmers),
    .read_hits     (original_read_hits),
    .read_overflow (original_read_overflow)
  );

  kmc_read_tracker_mutant #(.LANES(LANES)) mutant (
    .clk           (clk),
    .rst           (rst),
    .step_valid    (step_valid),
    .step_side     (step_side),
    .step_kmers    (step_kmers),
    .step_last     (step_last),
    .step_tag      (step_tag),
    .hit_taken     (hit_taken),
    .hit_side      (hit_side),
    .retire_valid  (retire_valid),
    .retire_side   (retire_side),
    .side_ready    (mutant_side_ready),
    .bank_pending  (bank_pending),
    .bank_overflow (bank_overflow),
    .clearing      (clearing),
    .complete      (mutant_complete),
    .walk_start    (walk_start),
    .side_released (side_released),
    .open          (mutant_open),
    .read_tag      (mutant_read_tag),
    .read_kmers    (mutant_read_kmers),
    .read_hits     (mutant_read_hits),
    .read_overflow (mutant_read_overflow)
  );

  // COMMON START
  // Power-up values are free but the same in both copies, and reset is asserted in the first cycle.
  logic started = 1'b0;
  logic start_equal;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign start_equal = rst
    && original.last == mutant.last
    && original.walked == mutant.walked
    && original.outstanding == mutant.outstanding
    && original.open == mutant.open
    && original.read_tag == mutant.read_tag
    && original.read_kmers == mutant.read_kmers
    && original.read_hits == mutant.read_hits
    && original.read_overflow == mutant.read_overflow;

  // PORTS
  logic ports_equal;

  assign ports_equal = original_side_ready == mutant_side_ready
    && original_complete == mutant_complete
    && original_open == mutant_open
    && original_read_tag == mutant_read_tag
    && original_read_kmers == mutant_read_kmers
    && original_read_hits == mutant_read_hits
    && original_read_overflow == mutant_read_overflow;

  // K-MERS IN FLIGHT
  // Each side counts the k-mers stepped and not yet retired, as the tracker does, but the count is
  // bounded by assumption rather than by the credits of the probe path.
  logic inputs_allowed;
  logic invariants_hold;

  if (BOUNDED) begin : g_bound
    logic [1:0][9:0] in_flight;
    logic [1:0]      side_allowed;
    logic [1:0]      side_holds;

    for (genvar s = 0; s < 2; s++) begin : g_side
      logic [10:0] stepped;
      logic [10:0] retired;
      logic [10:0] in_flight_next;

      always_comb begin
        stepped = step_valid && step_side == 1'(s) ? 11'(step_kmers) : 11'd0;
        retired = '0;
        for (int l = 0; l < LANES; l++) begin
          retired = retired + 11'(retire_valid[l] && retire_side[l] == 1'(s));
        end
      end

      assign in_flight_next = 11'(in_flight[s]) + stepped - retired;

      always_ff @(posedge clk) begin
        if (rst)
          in_flight[s] <= '0;
        else
          in_flight[s] <= in_flight_next[9:0];
      end

      // A k-mer retires only after its step, and the count stays within the credits.
      assign side_allowed[s] = rst || (retired <= 11'(in_flight[s]) + stepped && in_flight_next <= 11'(IN_FLIGHT));

      assign side_holds[s] = !started || (in_flight[s] <= 10'(IN_FLIGHT)
        && original.outstanding[s] == in_flight[s] && mutant.outstanding[s] == in_flight[s]);
    end

    assign inputs_allowed = &side_allowed;
    assign invariants_hold = &side_holds && original.last == mutant.last && original.walked == mutant.walked;
  end else begin : g_free
    assign inputs_allowed = 1'b1;
    assign invariants_hold = 1'b1;
  end

  // CHECKS
  kmc_formal_checks checks (
    .first_cycle     (!started),
    .start_equal     (start_equal),
    .inputs_allowed  (inputs_allowed),
    .ports_equal     (ports_equal),
    .invariants_hold (invariants_hold)
  );

endmodule
