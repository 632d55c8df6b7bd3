// Scan loads captured by one clock pulse and unloaded through every chain.
module kmc_capture_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 10.0;   // shift at 100 MHz
  localparam int MAX_LOADS = 256;

  // CLOCKS AND CONTROLS
  // Shift runs both clocks in phase. Capture pulses one of them, in operation or in capture.
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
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
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Chain lengths, flop data inputs and gate enables, generated from the netlist and the chain file
  `include `KMC_CAPTURE_PROBES

  // PATTERNS
  // One line a chain and load: load, chain, then the value of every flop in hex (bit p at position p).
  // A reference holds the unload lines of an earlier run, and the run stops at the first load whose
  // unload differs from it.
  logic [LONGEST-1:0] patterns [MAX_LOADS * CHAINS];
  logic [LONGEST-1:0] reference [MAX_LOADS * CHAINS];
  logic [LONGEST-1:0] unloaded [CHAINS];
  int loads = 0;
  int references = 0;

  // RUN
  int errors = 0;
  int captures = 0;
  int differing = 0;
  logic ring_pulse;
  logic operation;
  logic trace;

  initial begin
    string file, line, pulse, phase, dump;
    int handle, load, unload, chain, entries, position;
    logic [LONGEST-1:0] word;
    logic bit_in;

    if (!$value$plusargs("patterns=%s", file)) $fatal(1, "capture: no +patterns file");
    handle = $fopen(file, "r");
    if (handle == 0) $fatal(1, "capture: cannot read %s", file);
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %h", load, chain, word) != 3 || load != entries / CHAINS
          || chain != entries % CHAINS || load >= MAX_LOADS)
        $fatal(1, "capture: %s: line %0d not understood", file, entries + 1);
      patterns[entries] = word;
      entries++;
      loads = entries / CHAINS;
    end
    $fclose(handle);
    if (entries == 0 || entries % CHAINS != 0) $fatal(1, "capture: %s holds %0d lines", file, entries);

    if ($value$plusargs("reference=%s", file)) begin
      handle = $fopen(file, "r");
      if (handle == 0) $fatal(1, "capture: cannot read %s", file);
      entries = 0;
      while ($fgets(line, handle) > 0)
        if ($sscanf(line, "unload %d %d %h", load, chain, word) == 3) begin
          if (load * CHAINS + chain != entries) $fatal(1, "capture: %s: unload %0d %0d out of order", file, load, chain);
          reference[entries] = word;
          entries++;
        end
      $fclose(handle);
      references = entries / CHAINS;
      if (references != loads || entries % CHAINS != 0) $fatal(1, "capture: %s holds %0d unload lines", file, entries);
    end

    if (!$value$plusargs("pulse=%s", pulse) || !(pulse == "clk" || pulse == "ring_clk"))
      $fatal(1, "capture: +pulse must be clk or ring_clk");
    ring_pulse = pulse == "ring_clk";
    if (!$value$plusargs("phase=%s", phase) || !(phase == "capture" || phase == "operation"))
      $fatal(1, "capture: +phase must be capture or operation");
    operation = phase == "operation";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("unload=%s", dump)) $fatal(1, "capture: no +unload file");
    handle = $fopen(dump, "w");
    if (handle == 0) $fatal(1, "capture: cannot write %s", dump);
    $fdisplay(handle, "# Written by tb/kmc_capture_tb.sv: %0d loads, %s pulse in %s", loads, pulse, phase);

    // SCAN
    // Scan 0 loads pattern 0, scan 1 loads it again while unloading the first, which must come out as
    // it went in. Every later scan captures first, then unloads the previous load while loading the next.
    for (int scan = 0; scan < loads + 2 && differing == 0; scan++) begin
      load = scan < 2 ? 0 : scan - 1;
      unload = scan - 2;

      // CAPTURE
      // Gate enables and flop inputs are sampled just before the edge, so that a checker can predict
      // every unloaded bit.
      if (scan >= 2) begin
        scan_en = 1'b0;
        scan_mode = !operation;
        #(PERIOD / 2 - 1.0);
        if (trace) begin
          $fdisplay(handle, "enable %0d %h", unload, gate_enable);
          $fdisplay(handle, "test %0d %h", unload, gate_test);
          for (int k = 0; k < CHAINS; k++)
            $fdisplay(handle, "next %0d %0d %h", unload, k, chain_d[k]);
        end
        #1.0;
        if (ring_pulse) ring_clk = 1'b1;
        else clk = 1'b1;
        #(PERIOD / 2);
        clk = 1'b0;
        ring_clk = 1'b0;
        scan_en = 1'b1;
        scan_mode = 1'b1;
        captures++;
        #(PERIOD / 2);
      end

      // SHIFT
      // The bit for position p enters LONGEST - 1 - p cycles before the end and is inverted by each of
      // the p flops it passes. Unloading reads position FLOPS - 1 - j at shift j, inverted j times.
      for (int j = 0; j < LONGEST; j++) begin
        for (int k = 0; k < CHAINS; k++) begin
          position = LONGEST - 1 - j;
          bit_in = load < loads && position < FLOPS[k] ? patterns[load * CHAINS + k][position] : 1'b0;
          scan_in[k] = bit_in ^ position[0];
        end
        #1.0;
        for (int k = 0; k < CHAINS; k++)
          if (j < FLOPS[k]) unloaded[k][FLOPS[k] - 1 - j] = !(scan_out[k] ^ j[0]);
        #(PERIOD / 2 - 1.0);
        clk = 1'b1;
        ring_clk = 1'b1;
        #(PERIOD / 2);
        clk = 1'b0;
        ring_clk = 1'b0;
      end

      for (int k = 0; k < CHAINS; k++)
        for (int p = FLOPS[k]; p < LONGEST; p++) unloaded[k][p] = 1'b0;
      if (scan == 1) begin
        for (int k = 0; k < CHAINS; k++)
          if (unloaded[k] != patterns[k]) begin
            errors++;
            $error("capture: chain %0d did not shift load 0 through unchanged", k);
          end
      end
      if (unload >= 0) begin
        for (int k = 0; k < CHAINS; k++) begin
          $fdisplay(handle, "unload %0d %0d %h", unload, k, unloaded[k]);
          if (references > 0) differing += $countones(unloaded[k] ^ reference[unload * CHAINS + k]);
        end
        if (differing > 0) $display("capture: load %0d differs from the reference in %0d bits", unload, differing);
      end
    end

`ifdef KMC_STUCK_FAULTS
    begin
      string gate;
      if ($value$plusargs("stuck_gate=%s", gate) && kmc_icg_fault_pkg::selected != 1) begin
        errors++;
        $error("capture: %0d clock gates match +stuck_gate=%s", kmc_icg_fault_pkg::selected, gate);
      end
    end
`endif

    $fclose(handle);
    $display("capture: %0d loads, %0d %s pulses in %s, %0d errors", loads, captures, pulse, phase, errors);
    if (errors != 0 || (captures != loads && differing == 0)) $fatal(1, "capture: FAIL");
    $display("capture: PASS");
    $finish;
  end

endmodule
