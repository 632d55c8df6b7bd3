// Test access port host: drives tck, trst_n, tms and tdi and checks tdo.
module kmc_tap_host (
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  timeunit 1ns;
  timeprecision 1ps;

  import kmc_tb_pkg::*;

  localparam realtime SKEW = 2.0;     // drive after the falling edge

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t state = TEST_LOGIC_RESET;
  bit armed = 0;
  logic window_open;        // from an update to the next Capture-DR
  bit trst_since_fall = 0;
  realtime fall_time = -1.0;
  realtime trst_time = -1.0;
  int updates = 0;
  int updates_at_capture = 0;
  logic [3:0] instruction_shift = 0;
  int selftest_requests = 0;  // Update-IR with MBIST_START shifted in
  int ir_captures = 0;
  realtime ir_capture_time = -1.0;  // rising edge that entered Capture-IR
  realtime selftest_request_time = -1.0;  // its falling edge

  assign window_open = updates != updates_at_capture;

  // CLOCK
  // A new period takes effect at a rising edge. A stop holds tck at 0 from the falling edge in
  // Update-IR, and its length must be a whole number of periods, so that the edges stay on the grid
  // that keeps them clear of the other clocks.
  realtime tck_period = TCK_PERIOD;
  realtime period_wanted = TCK_PERIOD;
  realtime period_origin = 0;         // rising edge at which the period took effect
  bit      stop_armed = 0;
  realtime stop_length = 0;
  realtime stop_from = -1.0;
  realtime stop_until = -1.0;

  initial begin
    tck = 0;
    #(tck_offset());
    period_origin = $realtime;
    // The period may change during a run, so the delay is not a constant.
    /* verilator lint_off ZERODLY */
    forever begin
      if (period_wanted != tck_period) begin
        tck_period = period_wanted;
        period_origin = $realtime;
      end
      tck = 1;
      #(tck_period / 2.0);
      fall_time = $realtime;
      tck = 0;
      if (stop_armed && trst_n && state == UPDATE_IR) begin
        stop_armed = 0;
        stop_from = $realtime;
        stop_until = $realtime + stop_length;
        #(stop_length);
      end
      #(tck_period / 2.0);
    end
    /* verilator lint_on ZERODLY */
  end

  // Returns once the new period runs.
  task automatic set_period(input realtime period);
    period_wanted = period;
    wait (tck_period == period);
    @(posedge tck);
  endtask

  task automatic stop_at_update(input realtime length);
    stop_length = length;
    stop_armed = 1;
  endtask

  initial begin
    trst_n = 0;
    tms = 1;
    tdi = 0;
  end

  // CONTROLLER MODEL
  function automatic tap_state_t next_state(input tap_state_t current, input logic mode);
    case (current)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      if (armed && !trst_since_fall && state != SHIFT_DR && state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tap: tdo is %b in %s, outside the Shift states", tdo, state.name()));
      if (state == CAPTURE_DR)
        updates_at_capture <= updates;
      if (state == SELECT_IR && !tms) begin
        ir_captures <= ir_captures + 1;
        ir_capture_time <= $realtime;
      end
      if (state == CAPTURE_IR)
        instruction_shift <= IR_CAPTURE;
      else if (state == SHIFT_IR)
        instruction_shift <= {tdi, instruction_shift[3:1]};
      state <= next_state(state, tms);
    end
  end

  always @(negedge tck) begin
    trst_since_fall <= 0;
    if (trst_n && (state == UPDATE_DR || state == UPDATE_IR))
      updates <= updates + 1;
    if (trst_n && state == UPDATE_IR && instruction_shift == IR_MBIST_START) begin
      selftest_requests <= selftest_requests + 1;
      selftest_request_time <= $realtime;
    end
  end

  // tdo may change only at a falling edge of tck, or when trst_n is asserted.
  always @(tdo) begin
    if (armed && !(tck === 1'b0 && $realtime == fall_time) && $realtime != trst_time)
      fail($sformatf("tap: tdo changed to %b away from a falling edge of tck", tdo));
  end

  // DRIVER
  // Every scan runs in this one process, so that each timed body is built
  // once however often it is asked for. A cycle drives tms and tdi SKEW
  // after the falling edge, samples tdo at the rising edge, and ends SKEW
  // later, once the controller model has moved.
  typedef enum logic [2:0] {DO_STEPS, DO_IDLE, DO_RESET, DO_SCAN_IR, DO_SCAN_DR} request_t;
  request_t request_kind = DO_STEPS;
  bit       request_pending = 0;
  logic     arg_mode = 0;
  int       arg_count = 0;
  int       arg_pause = 0;
  logic [127:0] arg_data = 0;
  logic [127:0] got_data = 0;

  task automatic serve(input request_t kind);
    request_kind = kind;
    request_pending = 1;
    wait (!request_pending);
  endtask

  // Cycles with tms from mode, one bit a cycle, least significant first,
  // tdi from data, and tdo sampled into got_data.
  task automatic cycles(input int count, input logic [127:0] mode, input logic [127:0] data);
    for (int i = 0; i < count; i++) begin
      @(negedge tck);
      #(SKEW);
      tms = mode[i < 128 ? i : 127];
      tdi = data[i < 128 ? i : 127];
      @(posedge tck);
      if (i < 128)
        got_data[i] = tdo;
      #(SKEW);
    end
  endtask

  initial begin
    logic [127:0] mode;
    logic [127:0] data;
    int length;
    forever begin
      wait (request_pending);
      data = {$urandom, $urandom, $urandom, $urandom};
      mode = '0;
      length = 0;
      case (request_kind)
        DO_STEPS: begin
          mode = {128{arg_mode}};
          length = arg_count;
        end
        DO_IDLE: begin
          if (state == TEST_LOGIC_RESET) begin
            length = 1;
          end else if (state != RUN_TEST_IDLE) begin
            mode = 128'h1f;
            length = 6;
          end
        end
        DO_RESET: begin
          mode = 128'h1f;
          length = 6;
        end

        // From Run-Test/Idle through Shift-xR and back, with Pause-xR after
        // arg_pause bits when that lies inside the register.
        default: begin
          if (state != RUN_TEST_IDLE) begin
            mode = 128'h1f;
            length = state == TEST_LOGIC_RESET ? 1 : 6;
            if (state == TEST_LOGIC_RESET)
              mode = '0;
          end
          cycles(length, mode, data);
          if (request_kind == DO_SCAN_IR) begin
            mode = 128'b0011;
            length = 4;
          end else begin
            mode = 128'b001;
            length = 3;
          end
          for (int i = 0; i < arg_count; i++) begin
            mode[length] = i == arg_count - 1 || i + 1 == arg_pause;
            data[length] = arg_data[i];
            length++;
            if (i + 1 == arg_pause && i != arg_count - 1) begin
              mode[length +: 4] = 4'b0100;
              length += 4;
            end
          end
          mode[length] = 1;
          length += 2;
        end
      endcase
      cycles(length, mode, data);
      if (request_kind == DO_SCAN_IR || request_kind == DO_SCAN_DR) begin
        got_data = got_data >> (request_kind == DO_SCAN_IR ? 4 : 3);
        if (arg_pause > 0 && arg_pause < arg_count)
          got_data = (got_data & ((128'd1 << arg_pause) - 1)) | ((got_data >> 4) & ~((128'd1 << arg_pause) - 1));
      end
      request_pending = 0;
    end
  end

  task automatic step(input logic mode);
    arg_mode = mode;
    arg_count = 1;
    serve(DO_STEPS);
  endtask

  task automatic idle(input int count);
    arg_mode = 0;
    arg_count = count;
    if (count > 0)
      serve(DO_STEPS);
  endtask

  task automatic reset_by_tms();
    serve(DO_RESET);
  endtask

  task automatic goto_idle();
    serve(DO_IDLE);
  endtask

  // trst_n moves 0.6 ns later when it would change within 0.3 ns of a tck
  // edge, where the order of the two is a race.
  task automatic clear_of_edges();
    if (edge_distance($realtime, period_origin, tck_period) < 0.3)
      #(0.6);
  endtask

  task automatic release_reset();
    clear_of_edges();
    trst_n = 1;
    repeat (2) @(posedge tck);
    armed = 1;
  endtask

  task automatic pulse_trst();
    clear_of_edges();
    trst_time = $realtime;
    trst_since_fall = 1;
    trst_n = 0;
    #(TRST_MIN);
    trst_n = 1;
  endtask

  // SCANS
  // An instruction scan, checked for the capture value.
  task automatic scan_ir(input logic [3:0] code, input int pause_after = 0);
    arg_count = 4;
    arg_pause = pause_after;
    arg_data = 128'(code);
    serve(DO_SCAN_IR);
    if (got_data[3:0] !== IR_CAPTURE)
      fail($sformatf("tap: instruction register captured %b, expected %b", got_data[3:0], IR_CAPTURE));
  endtask

  // A data scan of length bits, least significant first.
  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out,
                         input int pause_after = 0);
    arg_count = length;
    arg_pause = pause_after;
    arg_data = data_in;
    serve(DO_SCAN_DR);
    data_out = got_data & ((128'd1 << length) - 1);
  endtask

endmodule
