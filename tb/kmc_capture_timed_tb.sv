// Scan loads launched and captured by two core clock pulses at speed, then unloaded through every chain.
module kmc_capture_timed_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime SETTLE = 20.0;   // scan_en settles on both sides of the pulses
  localparam int MAX_LOADS = 256;

  // CLOCKS AND CONTROLS
  // Shift runs both scanned clocks in phase. Capture pulses clk alone, twice, one capture period apart.
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          rd_ready;
  wire          res_valid;
  wire  [63:0]  res_data;
  wire          ring_out_valid;
  wire          ring_out_sof;
  wire  [31:0]  ring_out_data;
  wire          tdo;

  // DESIGN
  kmc_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .rd_valid       (1'b0),
    .rd_ready       (rd_ready),
    .rd_data        (128'd0),
    .rd_tag         (16'd0),
    .rd_last        (1'b0),
    .rd_bases       (7'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_sof    (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain table and flop probes, generated from the layout's chain file
  `include `KMC_SCAN_CHAINS

  // MEMORIES
  // Every word starts known, so that reads during the pulses give known data in both runs. The words
  // come from a hash of memory and address, the same in every simulator.
  function automatic logic [127:0] memory_word(input int memory, input int address);
    logic [31:0] state;
    logic [127:0] word;
    state = 32'h9e3779b9 ^ (memory * 32'h85ebca6b) ^ (address * 32'hc2b2ae35);
    for (int part = 0; part < 4; part++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      word[part * 32 +: 32] = state;
    end
    return word;
  endfunction

  // Memory instances, generated from the netlist
  `include `KMC_MEMORIES

  // PATTERNS
  // One line a chain and load: load, chain, then the value of every flop in hex (bit p at position p).
  logic [LONGEST-1:0] patterns [MAX_LOADS * CHAINS];
  logic [LONGEST-1:0] unloaded [CHAINS];
  int loads = 0;

  initial begin
    string file, line, dump;
    int handle, load, chain, entries, period_ps, position;
    realtime period, high;
    logic [LONGEST-1:0] word;
    logic bit_in;

    fill_memories();
    if (!$value$plusargs("patterns=%s", file)) $fatal(1, "capture_timed: no +patterns file");
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "capture_timed: cannot read %s", file);
    entries = 0;
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %h", load, chain, word) != 3 || load != entries / CHAINS
          || chain != entries % CHAINS || load >= MAX_LOADS)
        $fatal(1, "capture_timed: %s: line %0d not understood", file, entries + 1);
      patterns[entries] = word;
      entries++;
    end
    $fclose(handle);
    if (entries == 0 || entries % CHAINS != 0) $fatal(1, "capture_timed: %s holds %0d lines", file, entries);
    loads = entries / CHAINS;

    if (!$value$plusargs("period_ps=%d", period_ps) || period_ps <= 0)
      $fatal(1, "capture_timed: no +period_ps");
    period = period_ps / 1000.0;
    high = (period_ps / 2) / 1000.0;
    if (!$value$plusargs("unload=%s", dump)) $fatal(1, "capture_timed: no +unload file");
    handle = $fopen(dump, "w");
    if (handle == 0) $fatal(1, "capture_timed: cannot write %s", dump);
    $fdisplay(handle, "# capture_timed: %0d loads, launch and capture %0d ps apart", loads, period_ps);

    // SCAN
    // Every scan after the first launches and captures the load before it, then unloads it while
    // shifting in the next.
    for (int scan = 0; scan <= loads; scan++) begin

      // LAUNCH AND CAPTURE
      if (scan > 0) begin
        #(SETTLE);
        scan_en = 1'b0;
        #(SETTLE);
        clk = 1'b1;
        #(high);
        clk = 1'b0;
        #(period - high);
        clk = 1'b1;
        #(high);
        clk = 1'b0;
        #(SETTLE);
        scan_en = 1'b1;
        #(SETTLE);
      end

      // SHIFT
      // The bit for position p enters LONGEST - 1 - p cycles before the end and is inverted by each of
      // the p flops it passes. Unloading reads position FLOPS - 1 - j at shift j, inverted j times.
      for (int j = 0; j < LONGEST; j++) begin
        for (int k = 0; k < CHAINS; k++) begin
          position = LONGEST - 1 - j;
          bit_in = scan < loads && position < FLOPS[k] ? patterns[scan * CHAINS + k][position] : 1'b0;
          scan_in[k] = bit_in ^ position[0];
        end
        #1.0;
        for (int k = 0; k < CHAINS; k++)
          if (j < FLOPS[k]) unloaded[k][FLOPS[k] - 1 - j] = !(scan_out[k] ^ j[0]);
        #(SHIFT_PERIOD / 2 - 1.0);
        clk = 1'b1;
        ring_clk = 1'b1;
        #(SHIFT_PERIOD / 2);
        clk = 1'b0;
        ring_clk = 1'b0;
      end

      if (scan > 0)
        for (int k = 0; k < CHAINS; k++) begin
          for (int p = FLOPS[k]; p < LONGEST; p++) unloaded[k][p] = 1'b0;
          $fdisplay(handle, "unload %0d %0d %b", scan - 1, k, unloaded[k]);
        end
    end

    $fclose(handle);
    $display("capture_timed: %0d loads launched and captured %0d ps apart", loads, period_ps);
    $display("capture_timed: PASS");
    $finish;
  end

endmodule
