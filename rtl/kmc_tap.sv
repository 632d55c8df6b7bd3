// IEEE 1149.1 test access port controller with the engine's instruction and data registers.
module kmc_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [63:0] status_snapshot,   // last completed snapshots, held on tck
  input  logic [31:0] mbist_snapshot,
  output logic        snapshot_request,  // high in the Update state that asks
  output logic        start_request
);

  localparam logic [31:0] IDCODE_VALUE = 32'h14B4_D001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_STATUS       = 4'b0010;
  localparam logic [3:0] IR_MBIST_START  = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;

  // CONTROLLER
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state;
  tap_state_t tap_next;

  always_comb begin
    case (tap_state)
      TEST_LOGIC_RESET: tap_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        tap_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       tap_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         tap_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         tap_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         tap_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         tap_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        tap_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       tap_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         tap_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         tap_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         tap_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         tap_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        tap_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TEST_LOGIC_RESET;
    else
      tap_state <= tap_next;
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= 4'b0001;
    else if (tap_state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (tap_state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction changes on the falling edge of tck in Test-Logic-Reset and Update-IR, as IEEE
  // 1149.1 has it, so it is current while tck rests low after that edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (tap_state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (tap_state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // DATA REGISTERS
  // One shift register serves every instruction, with tdi entering at the selected length.
  logic [1:0]  dr_length;     // 0: one bit, 1: 32 bits, 2: 64 bits
  logic [63:0] dr_shift;
  logic [63:0] dr_capture;
  logic [63:0] dr_next;

  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        dr_length  = 2'd1;
        dr_capture = {32'd0, IDCODE_VALUE};
      end
      IR_STATUS: begin
        dr_length  = 2'd2;
        dr_capture = status_snapshot;
      end
      IR_MBIST_STATUS: begin
        dr_length  = 2'd1;
        dr_capture = {32'd0, mbist_snapshot};
      end
      default: begin
        dr_length  = 2'd0;
        dr_capture = 64'd0;
      end
    endcase
  end

  always_comb begin
    dr_next = {1'b0, dr_shift[63:1]};
    case (dr_length)
      2'd0:    dr_next[0] = tdi;
      2'd1:    dr_next[31] = tdi;
      default: dr_next[63] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      dr_shift <= 64'd0;
    else if (tap_state == CAPTURE_DR)
      dr_shift <= dr_capture;
    else if (tap_state == SHIFT_DR)
      dr_shift <= dr_next;
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (tap_state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (tap_state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

  // CORE REQUESTS
  logic snapshot_selected;
  logic snapshot_loaded;

  assign snapshot_selected = instruction == IR_STATUS || instruction == IR_MBIST_STATUS;
  assign snapshot_loaded   = ir_shift == IR_STATUS || ir_shift == IR_MBIST_STATUS;

  assign snapshot_request = (tap_state == UPDATE_IR && snapshot_loaded) ||
                            (tap_state == UPDATE_DR && snapshot_selected);
  assign start_request    = tap_state == UPDATE_IR && ir_shift == IR_MBIST_START;

endmodule
