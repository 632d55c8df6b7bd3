// Constants, error counting and expected result words of the engine testbench.
package kmc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // IDENTIFICATION
  localparam logic [31:0] ENGINE_ID = 32'h4B4D0001;
  localparam logic [31:0] TAP_IDCODE = 32'h14B4D001;

  // REGISTER ADDRESSES
  localparam logic [31:0] ADDR_ID = 32'h0000_0000;
  localparam logic [31:0] ADDR_CONTROL = 32'h0000_0001;
  localparam logic [31:0] ADDR_STATE = 32'h0000_0002;
  localparam logic [31:0] ADDR_RESULTS = 32'h0000_0003;
  localparam logic [31:0] ADDR_MINIMUM = 32'h0000_0004;
  localparam logic [31:0] ADDR_UNUSED = 32'h0000_0005;
  localparam logic [31:0] ADDR_BUCKET = 32'h0000_1000;
  localparam logic [31:0] ADDR_PARENT = 32'h0000_2000;

  // STATE REGISTER
  localparam int STATE_CLEARING = 0;
  localparam int STATE_SELFTEST = 1;
  localparam int STATE_IDLE = 2;
  localparam int STATE_RUN = 3;

  // RING COMMANDS AND REPLY BITS
  localparam logic [3:0] CMD_NONE = 4'd0;
  localparam logic [3:0] CMD_WRITE = 4'd1;
  localparam logic [3:0] CMD_READ = 4'd2;
  localparam logic [3:0] CMD_FETCH = 4'd3;
  localparam int REPLY_ACCEPTED = 0;
  localparam int REPLY_REFUSED = 1;
  localparam int REPLY_FETCHED = 2;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_STATUS = 4'b0010;
  localparam logic [3:0] IR_MBIST_START = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // SELF-TEST
  localparam logic [13:0] MBIST_ALL_PASS = 14'h3fff;
  localparam int MBIST_MIN_CYCLES = 10 * 256 - 1;
  localparam int MBIST_MAX_CYCLES = 4000;

  // RESET LENGTHS
  localparam realtime RST_MIN = 40.0;
  localparam int RING_RST_CYCLES = 4;
  localparam realtime TRST_MIN = 20.0;
  localparam int CLEAR_CYCLES = 64;
  localparam int SYNC_EDGES = 2;  // edges of its own clock before a reset acts or ends

  // CLOCK PHASES
  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 20.0;

  function automatic int run_seed();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    return seed;
  endfunction

  // A number from 0 to range - 1 that depends only on the run's seed and
  // salt, so it does not move when the bench draws from $urandom.
  function automatic int seed_pick(input int salt, input int range);
    logic [31:0] x;
    x = 32'(run_seed()) * 32'h9E37_79B1 + 32'(salt) * 32'h85EB_CA77 + 32'h2545_F491;
    for (int i = 0; i < 3; i++) begin
      x = x ^ (x >> 15);
      x = x * 32'h2C1B_3C6D;
      x = x ^ (x >> 12);
    end
    return int'(x % 32'(range));
  endfunction

  // Distance from t to the nearest edge of a clock whose first rising edge
  // is at offset, in ns.
  function automatic realtime edge_distance(input realtime t, input realtime offset, input realtime period);
    realtime phase;
    phase = t - offset;
    phase = phase - (period / 2.0) * $floor(phase / (period / 2.0));
    return phase < period / 4.0 ? phase : period / 2.0 - phase;
  endfunction

  // First rising edges, drawn in steps of 1 ps. The clk phase must leave
  // every ring_clk and tck edge at least 0.1 ns, and the tck phase every
  // ring_clk edge at least 0.5 ns, so that no two clocks ever share an edge.
  function automatic realtime clk_offset();
    return 0.1 + 0.001 * seed_pick(1, 800);
  endfunction

  function automatic realtime ring_offset();
    realtime offset;
    for (int salt = 2; ; salt += 16) begin
      offset = 0.5 + 0.001 * seed_pick(salt, 9000);
      if (edge_distance(offset, clk_offset(), CLK_PERIOD) >= 0.1)
        return offset;
    end
  endfunction

  function automatic realtime tck_offset();
    realtime offset;
    for (int salt = 3; ; salt += 16) begin
      offset = 0.5 + 0.001 * seed_pick(salt, 19000);
      if (edge_distance(offset, clk_offset(), CLK_PERIOD) >= 0.1 &&
          edge_distance(offset, ring_offset(), RING_PERIOD) >= 0.5)
        return offset;
    end
  endfunction

  // ring_rst_n changes this long after a rising edge of ring_clk, away from
  // the edges of ring_clk and of the 1 ns drive skew of the ring words.
  function automatic realtime ring_reset_phase();
    return 1.5 + 0.001 * seed_pick(4, 7000);
  endfunction

  int errors = 0;
  int notes = 0;
  bit stopped = 0;  // the verdict is out, so nothing more is printed
  string part_name = "";  // the test now running in an entry of several

  function automatic void fail(string message);
    if (stopped)
      return;
    errors++;
    if (part_name == "")
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    else
      $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, part_name, message);
  endfunction

  function automatic void note(string message);
    if (stopped)
      return;
    notes++;
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCK GATING
  // The monitors bound into the memory models and gate cells see the core clock here, because
  // it is not a pin of the memories.
  localparam int IDLE_STOP_CYCLES = 100;
  localparam int MEMORY_PORTS = 6 + 2 * 8;   // one port on each 256x128, two on each 64x64
  localparam int UNITS = 4;
  localparam string UNIT_NAMES [UNITS] = '{"self-test sequencer", "walker 0", "walker 1", "table write data"};
  localparam string UNIT_PATHS [UNITS] = '{"u_mbist.u_clock_gate", "g_walker[0].u_walker.u_gate",
                                           "g_walker[1].u_walker.u_gate", "u_probe_xbar.u_write_gate"};

  bit core_clock = 0;
  bit gate_checks = 0;     // rst_n has acted since power-on
  int idle_cycles = 0;     // core cycles since the engine last held a read, a ring word or a self-test
  bit sequencer_window = 0;  // reset or a self-test request not yet drained
  int memory_ports = 0;
  int gate_cells = 0;
  int unit_gates [UNITS] = '{default: 0};

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic int gate_unit(input string path);
    for (int u = 0; u < UNITS; u++)
      if (contains(path, UNIT_PATHS[u]))
        return u;
    return -1;
  endfunction

  // A netlist keeps the memories as models but has no gate cell left to bind to.
  function automatic void gate_census();
    if (memory_ports != MEMORY_PORTS)
      fail($sformatf("clock gating: %0d memory ports monitored, expected %0d", memory_ports, MEMORY_PORTS));
    if (gate_cells == 0) begin
      $display("clock gating: no clock gate cell in this build, so the unit clock rules are not checked");
      return;
    end
    for (int u = 0; u < UNITS; u++)
      if (unit_gates[u] != 1)
        fail($sformatf("clock gating: %0d clock gates found for the %s, expected one", unit_gates[u], UNIT_NAMES[u]));
    $display("clock gating: %0d memory ports and %0d clock gate cells monitored", memory_ports, gate_cells);
  endfunction

  // Result word of a read that met no valid slot, from its length in bases.
  function automatic logic [63:0] miss_result(input logic [15:0] tag, input int bases);
    int kmers;
    kmers = bases >= 31 ? bases - 30 : 0;
    if (kmers > 4095) kmers = 4095;
    return {12'(kmers), 10'd0, 1'b0, 1'b0, 1'b0, 1'b1, 11'd0, 11'd0, tag};
  endfunction

  // Result word under a minimum score, from the word without one.
  function automatic logic [63:0] with_minimum(input logic [63:0] word, input logic [10:0] minimum);
    logic [63:0] judged;
    judged = word;
    if (word[38] === 1'b0 && word[37:27] < minimum) begin
      judged[26:16] = 0;
      judged[37:27] = 0;
      judged[38] = 1;
      judged[41] = 0;
    end
    return judged;
  endfunction

endpackage
