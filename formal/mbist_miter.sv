// Self-test sequencer beside a changed copy, with the same inputs and every output compared.
module kmc_mbist_miter
  import kmc_pkg::*;
#(
  parameter int PIPE = 2,
  parameter int MUTANT = 13,            // selects the invariants, 13 or 91
  parameter bit INVARIANTS = 1'b1,
  parameter bit IDLE_PAYLOAD = 1'b1,    // compare write, addr and data of idle operations too
  parameter bit LONG_RESET = 1'b0,      // reset for two cycles and never again
  parameter bit SCAN_LOW = 1'b1
) (
  input  logic         rst,
  input  logic         scan_en,
  input  logic         bist_start,
  input  logic         read_idle,
  input  logic         engine_idle,
  input  logic         command_idle,
  input  logic [13:0]  bist_fail
);

  logic clk;

  // BOTH COPIES
  typedef struct packed {
    logic        bist_hold;
    logic        bist_select;
    bist_op_t    bist_op;
    logic        bist_clear;
    logic [31:0] mbist_result;
  } outputs_t;

  outputs_t original_out;
  outputs_t mutant_out;

  kmc_mbist #(.PIPE(PIPE)) original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .read_idle    (read_idle),
    .engine_idle  (engine_idle),
    .command_idle (command_idle),
    .bist_hold    (original_out.bist_hold),
    .bist_select  (original_out.bist_select),
    .bist_op      (original_out.bist_op),
    .bist_clear   (original_out.bist_clear),
    .bist_fail    (bist_fail),
    .mbist_result (original_out.mbist_result)
  );

  kmc_mbist_mutant #(.PIPE(PIPE)) mutant (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .bist_start   (bist_start),
    .read_idle    (read_idle),
    .engine_idle  (engine_idle),
    .command_idle (command_idle),
    .bist_hold    (mutant_out.bist_hold),
    .bist_select  (mutant_out.bist_select),
    .bist_op      (mutant_out.bist_op),
    .bist_clear   (mutant_out.bist_clear),
    .bist_fail    (bist_fail),
    .mbist_result (mutant_out.mbist_result)
  );

  // PORTS
  // An idle operation is ignored by every wrapper, so only its valid bit is compared unless asked.
  logic ports_equal;
  logic op_equal;

  assign op_equal = IDLE_PAYLOAD || original_out.bist_op.valid
    ? original_out.bist_op == mutant_out.bist_op
    : !mutant_out.bist_op.valid;

  assign ports_equal = op_equal
    && original_out.bist_hold == mutant_out.bist_hold
    && original_out.bist_select == mutant_out.bist_select
    && original_out.bist_clear == mutant_out.bist_clear
    && original_out.mbist_result == mutant_out.mbist_result;

  // REGISTERS OF EACH COPY
  typedef struct packed {
    logic        pending;
    logic        bist_select_reg;
    logic        done;
    logic [13:0] pass;
    logic        bist_clear;
    logic [3:0]  drain_count;
    logic        issuing;
    logic [2:0]  element;
    logic [7:0]  address;
    logic        second_op;
    logic [2:0]  tail_count;
    logic        issued_last;
    logic [15:0] cycles;
  } state_t;

  state_t original_state;
  state_t mutant_state;

  assign original_state = '{
    pending:         original.pending,
    bist_select_reg: original.bist_select_reg,
    done:            original.done,
    pass:            original.pass,
    bist_clear:      original.bist_clear,
    drain_count:     original.drain_count,
    issuing:         original.issuing,
    element:         original.element,
    address:         original.address,
    second_op:       original.second_op,
    tail_count:      original.tail_count,
    issued_last:     original.issued_last,
    cycles:          original.cycles
  };

  assign mutant_state = '{
    pending:         mutant.pending,
    bist_select_reg: mutant.bist_select_reg,
    done:            mutant.done,
    pass:            mutant.pass,
    bist_clear:      mutant.bist_clear,
    drain_count:     mutant.drain_count,
    issuing:         mutant.issuing,
    element:         mutant.element,
    address:         mutant.address,
    second_op:       mutant.second_op,
    tail_count:      mutant.tail_count,
    issued_last:     mutant.issued_last,
    cycles:          mutant.cycles
  };

  // COMMON START
  // Both copies power up in the same free state.
  logic start_equal;

  assign start_equal = original_state == mutant_state
    && original.broadcast == mutant.broadcast
    && original.u_clock_gate.u_icg.enable_latched == mutant.u_clock_gate.u_icg.enable_latched;

  // INVARIANTS
  // The run invariants describe the original. An issuing sequencer has not started its tail, the tail
  // flushes one broadcast stage per cycle, and a closed gate leaves nothing in flight. A reset edge
  // that meets a finished drain leaves issuing set behind a closed gate, so the last of these waits
  // for the end of the two cycle reset.
  logic invariants_hold;

  if (INVARIANTS) begin : g_invariant
    logic            gate_closed;
    logic            run_holds;
    logic [PIPE-1:0] stage_holds;

    assign gate_closed = !original.pending && !original.bist_select_reg;

    for (genvar stage = 0; stage < PIPE; stage++) begin : g_stage
      if (MUTANT == 13) begin : g_valid
        assign stage_holds[stage] = (gate_closed || original.bist_select_reg && original.tail_count > 3'(stage)
            ? !original.broadcast[stage].valid : 1'b1)
          && original.broadcast[stage].valid == mutant.broadcast[stage].valid
          && (!original.broadcast[stage].valid || original.broadcast[stage] == mutant.broadcast[stage]);
      end else begin : g_whole
        assign stage_holds[stage] = original.broadcast[stage] == mutant.broadcast[stage];
      end
    end

    assign run_holds = (!original.issuing || original.tail_count == 3'd0)
      && (!original.bist_select_reg || original.tail_count <= 3'(PIPE + 1))
      && (!original.bist_select_reg || original.tail_count == 3'd0 || !original.issued_last);

    if (MUTANT == 13) begin : g_open_gate
      assign invariants_hold = original_state == mutant_state && &stage_holds && run_holds
        && (!gate_closed || rst || original.drain_count == 4'd0 && !original.issuing && !original.issued_last);
    end else begin : g_end_run
      assign invariants_hold = original_state == mutant_state && &stage_holds && run_holds
        && original.u_clock_gate.u_icg.enable_latched == mutant.u_clock_gate.u_icg.enable_latched;
    end
  end else begin : g_none
    assign invariants_hold = 1'b1;
  end

  // CHECKS
  kmc_mbist_checks checks (
    .clk             (clk),
    .inputs          ({rst, scan_en, bist_start, read_idle, engine_idle, command_idle, bist_fail}),
    .rst             (rst),
    .long_reset      (LONG_RESET),
    .start_equal     (start_equal),
    .inputs_allowed  (!SCAN_LOW || !scan_en),
    .ports_equal     (ports_equal),
    .invariants_hold (invariants_hold)
  );

endmodule
