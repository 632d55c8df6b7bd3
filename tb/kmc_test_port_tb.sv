// Netlist testbench of the test access port and the memory self-test, driven from the ports alone.
module kmc_test_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kmc_tb_pkg::TAP_IDCODE;
  import kmc_tb_pkg::IR_IDCODE;
  import kmc_tb_pkg::IR_STATUS;
  import kmc_tb_pkg::IR_MBIST_START;
  import kmc_tb_pkg::IR_MBIST_STATUS;
  import kmc_tb_pkg::IR_BYPASS;
  import kmc_tb_pkg::IR_CAPTURE;
  import kmc_tb_pkg::MBIST_MIN_CYCLES;
  import kmc_tb_pkg::MBIST_MAX_CYCLES;
  import kmc_tb_pkg::RST_MIN;
  import kmc_tb_pkg::TRST_MIN;
  import kmc_tb_pkg::CLEAR_CYCLES;
  import kmc_tb_pkg::STATE_CLEARING;
  import kmc_tb_pkg::STATE_SELFTEST;
  import kmc_tb_pkg::STATE_IDLE;
  import kmc_tb_pkg::STATE_RUN;
  import kmc_tb_pkg::CMD_WRITE;
  import kmc_tb_pkg::ADDR_CONTROL;
  import kmc_tb_pkg::REPLY_ACCEPTED;
  import kmc_tb_pkg::REPLY_REFUSED;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_DRIVE = 2.5;       // after the rising edge, inside the input budget
  localparam realtime RING_SAMPLE = 9.0;      // after the rising edge, past the output budget
  localparam int MEMORIES = 14;
  localparam int SNAPSHOT_WAIT = 5;           // tck cycles in Run-Test/Idle before a Capture-DR
  localparam int MBIST_SPAN = 2600;           // core cycles from the request to the result
  localparam int MBIST_POLLS = 40;
  localparam int RING_TRIES = 20;
  localparam int WATCHDOG_TCK = 4000;
  localparam int ERROR_LIMIT = 40;

  localparam string MEMORY_NAMES [MEMORIES] = '{
    "table_bank_0", "table_bank_1", "table_bank_2", "table_bank_3",
    "parent_copy_0", "parent_copy_1",
    "count_bank_0_side_a", "count_bank_1_side_a", "count_bank_2_side_a", "count_bank_3_side_a",
    "count_bank_0_side_b", "count_bank_1_side_b", "count_bank_2_side_b", "count_bank_3_side_b"
  };

  // PLUSARGS
  real clk_period = 0.909;
  real tck_period = 20.0;
  logic [MEMORIES-1:0] expect_fail = '0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.909;
    if (!$value$plusargs("tck_ns=%f", tck_period))
      tck_period = 20.0;
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = '0;
    $display("test_port: clk %0.3f ns, tck %0.3f ns, ring_clk %0.1f ns, memories expected to fail %h",
             clk_period, tck_period, RING_PERIOD, expect_fail);
  end

  // ERRORS
  int errors = 0;

  function automatic void error(input string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("ERROR: test_port: %s (at %0.3f ns)", message, $realtime);
  endfunction

  // CLOCKS
  // Each clock starts after time 0, when the plusargs are read. The high phase is rounded down to the
  // 1 ps grid and the low phase takes the rest, so the period stays exact.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  /* verilator lint_off ZERODLY */
  initial begin
    real high;
    #0.23;
    high = $floor(clk_period * 500.0) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  initial begin
    #0.61;
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    real high;
    #3.7;
    high = $floor(tck_period * 500.0) / 1000.0;
    forever begin
      tck = 1'b1;
      #(high);
      tck = 1'b0;
      #(tck_period - high);
    end
  end
  /* verilator lint_on ZERODLY */

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         trst_n = 1'b0;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [127:0] rd_data = '0;
  logic [15:0]  rd_tag = '0;
  logic         rd_last = 1'b0;
  logic [6:0]   rd_bases = '0;
  logic         res_valid;
  logic         res_ready = 1'b1;
  logic [63:0]  res_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_sof = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_sof;
  logic [31:0]  ring_out_data;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic [15:0]  scan_out;

  kmc_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rd_valid       (rd_valid),
    .rd_ready       (rd_ready),
    .rd_data        (rd_data),
    .rd_tag         (rd_tag),
    .rd_last        (rd_last),
    .rd_bases       (rd_bases),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

`ifdef KMC_SDF
  initial $sdf_annotate(`KMC_SDF, dut);
`endif

  // FAULT SELECTION
`ifdef KMC_STUCK_FAULTS
  initial begin
    string gate;
    #1;
    if ($value$plusargs("stuck_gate=%s", gate)) begin
      if (kmc_icg_fault_pkg::selected != 1)
        error($sformatf("%0d clock gates match +stuck_gate=%s", kmc_icg_fault_pkg::selected, gate));
      else
        $display("test_port: gate %s held", gate);
    end
  end
`endif

  // PORT HISTORY
  // The outputs that STATUS samples must hold still from the update that asks for a snapshot to the
  // capture that loads it, and the snapshot is compared with them.
  realtime port_change = 0.0;

  always @(rd_ready or res_valid or res_data[15:0])
    port_change = $realtime;

  // TAP CONTROLLER MODEL
  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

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

  tap_state_t tap_state = TEST_LOGIC_RESET;
  realtime last_update = 0.0;
  realtime last_capture = 0.0;

  // TAP CYCLES
  // tms and tdi change at the falling edge of tck, half a period from the edge that samples them. tdo
  // is read a quarter period after the rising edge, where it still holds the bit launched at the
  // falling edge before, whatever its delay.
  task automatic tap_cycle(input logic mode, input logic data, output logic out);
    @(negedge tck);
    if (tap_state == UPDATE_IR || tap_state == UPDATE_DR)
      last_update = $realtime;
    tms = mode;
    tdi = data;
    @(posedge tck);
    if (tap_state == CAPTURE_DR)
      last_capture = $realtime;
    #(tck_period / 4.0);
    out = tdo;
    if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && out !== 1'b0)
      error($sformatf("tdo is %b in %s, outside the Shift states", out, tap_state.name()));
    tap_state = next_state(tap_state, mode);
  endtask

  task automatic tap_steps(input int count, input logic mode);
    logic out;
    for (int i = 0; i < count; i++)
      tap_cycle(mode, 1'b0, out);
  endtask

  task automatic goto_idle();
    if (tap_state == TEST_LOGIC_RESET || tap_state == UPDATE_IR || tap_state == UPDATE_DR)
      tap_steps(1, 1'b0);
    if (tap_state != RUN_TEST_IDLE)
      error($sformatf("TAP model in %s where Run-Test/Idle was expected", tap_state.name()));
  endtask

  task automatic idle(input int count);
    goto_idle();
    tap_steps(count, 1'b0);
  endtask

  task automatic reset_by_tms();
    tap_steps(5, 1'b1);
    if (tap_state != TEST_LOGIC_RESET)
      error("five cycles with tms high did not reach Test-Logic-Reset");
  endtask

  // trst_n changes a quarter period after a falling edge of tck, away from the rising edges.
  task automatic pulse_trst();
    @(negedge tck);
    #(tck_period / 4.0);
    trst_n = 1'b0;
    #(TRST_MIN);
    @(negedge tck);
    #(tck_period / 4.0);
    trst_n = 1'b1;
    tap_state = TEST_LOGIC_RESET;
  endtask

  // From Run-Test/Idle through Shift-IR and back. The bits shifted out must be the capture value.
  task automatic scan_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic out;
    goto_idle();
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], out);
      captured[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    if (captured !== IR_CAPTURE)
      error($sformatf("instruction register captured %b, expected %b", captured, IR_CAPTURE));
  endtask

  // A data scan of length bits, least significant first.
  task automatic scan_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic out;
    data_out = '0;
    goto_idle();
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_cycle(1'b1, 1'b0, out);
    tap_cycle(1'b0, 1'b0, out);
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // IDCODE AND BYPASS
  // A 64-bit scan shows the 32-bit register and then the first bits shifted in.
  task automatic check_idcode(input string where);
    logic [127:0] data_in, data_out;
    data_in = random_word();
    scan_dr(64, data_in, data_out);
    if (data_out[31:0] !== TAP_IDCODE)
      error($sformatf("IDCODE %h %s, expected %h", data_out[31:0], where, TAP_IDCODE));
    else if (data_out[63:32] !== data_in[31:0])
      error($sformatf("IDCODE register %s passed %h on, expected %h", where, data_out[63:32], data_in[31:0]));
    else
      $display("test_port: IDCODE %h %s", data_out[31:0], where);
  endtask

  task automatic check_bypass(input logic [3:0] code);
    logic [127:0] data_in, data_out;
    data_in = random_word();
    scan_ir(code);
    scan_dr(40, data_in, data_out);
    if (data_out[0] !== 1'b0 || data_out[39:1] !== data_in[38:0])
      error($sformatf("instruction %b is not a one-bit bypass: in %h, out %h", code, data_in[39:0],
                      data_out[39:0]));
    else
      $display("test_port: instruction %b bypasses with one bit", code);
  endtask

  // SNAPSHOTS
  // The first scan after the instruction is loaded reads the snapshot of its Update-IR, and each later
  // scan the one asked for by the Update-DR before it.
  task automatic select(input logic [3:0] code);
    scan_ir(code);
    idle(SNAPSHOT_WAIT);
  endtask

  task automatic snapshot(input int length, output logic [127:0] data_out, output bit ports_held);
    realtime asked;
    asked = last_update;
    scan_dr(length, random_word(), data_out);
    ports_held = port_change < asked;
    idle(SNAPSHOT_WAIT);
  endtask

  // Fields that the specification fixes for an engine with no read since rst_n and no self-test yet. The
  // instruction is loaded again, so that its Update-IR asks for a snapshot of the present state.
  task automatic check_status(input logic run, input string where);
    logic [127:0] data_out;
    logic [63:0] status;
    logic [3:0] state;
    bit ports_held;
    select(IR_STATUS);
    snapshot(64, data_out, ports_held);
    status = data_out[63:0];
    state = 4'b0000;
    state[STATE_IDLE] = 1'b1;
    state[STATE_RUN] = run;
    $display("test_port: STATUS %h %s", status, where);
    if (!ports_held)
      error($sformatf("STATUS %s: rd_ready, res_valid or res_data moved while the snapshot was taken", where));
    if (status[31:16] !== res_data[15:0])
      error($sformatf("STATUS %s: res_data[15:0] %h, the port shows %h", where, status[31:16], res_data[15:0]));
    if (status[32] !== rd_valid || status[35] !== res_ready)
      error($sformatf("STATUS %s: rd_valid %b and res_ready %b, driven %b and %b", where, status[32],
                      status[35], rd_valid, res_ready));
    if (status[33] !== rd_ready || status[34] !== res_valid)
      error($sformatf("STATUS %s: rd_ready %b and res_valid %b, the ports show %b and %b", where, status[33],
                      status[34], rd_ready, res_valid));
    if (!run && rd_ready !== 1'b0)
      error($sformatf("STATUS %s: rd_ready is %b with the run bit clear", where, rd_ready));
    if (res_valid !== 1'b0)
      error($sformatf("STATUS %s: res_valid is %b with no read taken", where, res_valid));
    if (status[39:36] !== state)
      error($sformatf("STATUS %s: state %b, expected %b", where, status[39:36], state));
    if (status[55:40] !== 16'd0 || status[63:56] !== 8'd0)
      error($sformatf("STATUS %s: %0d results and %0d reads counted, expected none", where, status[55:40],
                      status[63:56]));
  endtask

  // RING
  // Words are driven a quarter period after a rising edge of ring_clk and read 1 ns before the next.
  task automatic ring_frame(input logic [31:0] words [7], output logic [31:0] seen [7], output bit whole);
    int position;
    position = -1;
    for (int cycle = 0; cycle < 10; cycle++) begin
      @(posedge ring_clk);
      #(RING_DRIVE);
      ring_in_valid = cycle < 7;
      ring_in_sof = cycle == 0;
      ring_in_data = cycle < 7 ? words[cycle] : 32'd0;
      #(RING_SAMPLE - RING_DRIVE);
      if (ring_out_valid === 1'b1 && ring_out_sof === 1'b1)
        position = 0;
      if (position >= 0 && position < 7) begin
        if (ring_out_valid !== 1'b1)
          position = 8;
        else
          seen[position] = ring_out_data;
        position++;
      end
    end
    whole = position == 7;
  endtask

  task automatic ring_write(input logic [31:0] address, input logic [31:0] data);
    logic [31:0] words [7];
    logic [31:0] seen [7];
    bit whole;
    words = '{{8'd0, CMD_WRITE, 20'd0}, address, data, 32'd0, 32'd0, 32'd0, 32'd0};
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      ring_frame(words, seen, whole);
      if (!whole) begin
        error($sformatf("ring write to %h: the frame did not leave whole", address));
        return;
      end
      if (seen[6][REPLY_ACCEPTED] === 1'b1 && seen[6][REPLY_REFUSED] === 1'b0) begin
        $display("test_port: ring write %h to %h accepted", data, address);
        return;
      end
      if (seen[6][REPLY_REFUSED] !== 1'b1)
        error($sformatf("ring write to %h: reply %h", address, seen[6]));
    end
    error($sformatf("ring write to %h refused %0d times", address, RING_TRIES));
  endtask

  // MEMORY SELF-TEST
  logic [31:0] mbist_status;
  bit mbist_checked = 1'b0;

  task automatic check_mbist_idle();
    logic [127:0] data_out;
    bit ports_held;
    select(IR_MBIST_STATUS);
    snapshot(32, data_out, ports_held);
    if (data_out[31:0] !== 32'd0)
      error($sformatf("MBIST_STATUS %h before the first self-test, expected 0", data_out[31:0]));
    else
      $display("test_port: MBIST_STATUS %h before the first self-test", data_out[31:0]);
  endtask

  task automatic run_mbist();
    logic [127:0] data_out;
    bit ports_held;
    realtime started;
    int wait_cycles;
    bit finished;

    scan_ir(IR_MBIST_START);
    started = last_update;
    select(IR_MBIST_STATUS);
    snapshot(32, data_out, ports_held);
    if (last_capture - started < MBIST_MIN_CYCLES * clk_period && (data_out[1] !== 1'b1 || data_out[0] !== 1'b0))
      error($sformatf("MBIST_STATUS %h soon after MBIST_START, expected pending or running and not done",
                      data_out[31:0]));

    // The request crosses to clk, the engine drains, and the test runs. The wait is the specification's
    // 131 tck cycles at 50 MHz and 1.0 GHz, scaled to the clocks of the run.
    wait_cycles = int'($ceil(MBIST_SPAN * clk_period / tck_period)) + 1;
    while ($realtime < started + wait_cycles * tck_period)
      idle(1);

    // Each scan reads the snapshot asked for by the scan before.
    finished = 1'b0;
    for (int poll = 0; poll < MBIST_POLLS && !finished; poll++) begin
      snapshot(32, data_out, ports_held);
      finished = data_out[0] === 1'b1 && data_out[1] === 1'b0;
    end
    mbist_status = data_out[31:0];
    $display("test_port: MBIST_STATUS %h, %0d cycles, %0.1f ns after MBIST_START", mbist_status,
             mbist_status[31:16], $realtime - started);
    if (!finished) begin
      error($sformatf("MBIST_STATUS %h after %0d polls, expected done and not running", mbist_status,
                      MBIST_POLLS));
      return;
    end
    if ($isunknown(mbist_status[31:16]) || int'(mbist_status[31:16]) < MBIST_MIN_CYCLES ||
        int'(mbist_status[31:16]) >= MBIST_MAX_CYCLES)
      error($sformatf("self-test took %0d cycles, expected %0d to %0d", mbist_status[31:16], MBIST_MIN_CYCLES,
                      MBIST_MAX_CYCLES - 1));

    for (int memory = 0; memory < MEMORIES; memory++) begin
      logic pass;
      string verdict;
      string expected;
      pass = mbist_status[2 + memory];
      verdict = pass === 1'b1 ? "pass" : pass === 1'b0 ? "fail" : "unknown";
      expected = expect_fail[memory] ? "fail" : "pass";
      $display("memory %s %s", MEMORY_NAMES[memory], verdict);
      if (verdict != expected)
        error($sformatf("memory %s reads %s, expected %s", MEMORY_NAMES[memory], verdict, expected));
    end
    mbist_checked = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #1;
    #(WATCHDOG_TCK * tck_period);
    error($sformatf("not finished after %0d tck cycles", WATCHDOG_TCK));
    $display("test_port: FAIL");
    $finish;
  end

  // RESETS
  // Each reset is held past its minimum and released half a period from the rising edges of its clock.
  bit core_up = 1'b0;
  bit ring_up = 1'b0;

  initial begin
    #(RST_MIN + 20.0);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (CLEAR_CYCLES + 40) @(posedge clk);
    core_up = 1'b1;
  end

  initial begin
    #(RST_MIN + 20.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    ring_up = 1'b1;
  end

  // SEQUENCE
  initial begin
    #(TRST_MIN + 10.0);
    @(negedge tck);
    #(tck_period / 4.0);
    trst_n = 1'b1;

    check_idcode("after trst_n");
    scan_ir(IR_IDCODE);
    check_idcode("selected");
    check_bypass(IR_BYPASS);
    check_bypass(4'b0000);
    check_bypass(4'b1010);
    reset_by_tms();
    check_idcode("after Test-Logic-Reset by tms");
    scan_ir(IR_BYPASS);
    pulse_trst();
    check_idcode("after a trst_n pulse");

    wait (core_up && ring_up);
    check_mbist_idle();
    check_status(1'b0, "after rst_n");
    ring_write(ADDR_CONTROL, 32'd1);
    check_status(1'b1, "with the run bit set");
    run_mbist();

    if (!mbist_checked)
      error("the self-test result was not checked");
    $display("test_port: %0d errors", errors);
    $display("test_port: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
