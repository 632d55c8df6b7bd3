// Clock gating checks bound into the memory models and the kit's clock gate cell.

// MEMORY PORT
// The enable is sampled at the falling edge of the core clock ahead of the rising edge it
// serves, so the check never races the port clock, which rises only with the core clock.
module kmc_gate_port_monitor (
  input logic port_clock,
  input logic port_enable
);

  import kmc_tb_pkg::*;

  string name;
  int    pulses = 0;
  logic  enable_due = 1'b0;
  bit    due = 0;

  initial begin
    name = $sformatf("%m");
    memory_ports++;
  end

  always @(posedge port_clock)
    pulses++;

  always @(negedge core_clock) begin
    if (due && gate_checks) begin
      if (enable_due !== 1'b0 && enable_due !== 1'b1)
        fail($sformatf("clock gating: %s enable is %b at a core clock edge", name, enable_due));
      else if (pulses != int'(enable_due))
        fail($sformatf("clock gating: %s clock pulsed %0d times in a core cycle with the enable at %b", name,
                       pulses, enable_due));
      if (pulses != 0 && idle_cycles >= IDLE_STOP_CYCLES)
        fail($sformatf("clock gating: %s clock runs %0d cycles after the engine went idle", name, idle_cycles));
    end
    enable_due = port_enable;
    pulses = 0;
    due = 1;
  end

endmodule

// CLOCK GATE CELL
// Only the gates of the self-test sequencer, the walkers and the table write data are held to the
// idle rule. The memory port gates are checked at the memory pins above.
module kmc_gate_cell_monitor (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import kmc_tb_pkg::*;

  string name;
  int    unit = -1;

  initial begin
    name = $sformatf("%m");
    unit = gate_unit(name);
    gate_cells++;
    if (unit >= 0)
      unit_gates[unit]++;
  end

  // The sequencer's clock is held to its own window as well: reset, and a self-test from its request
  // until its result, which the bench bounds by the longest test once the reads have left.
  always @(posedge GCLK) begin
    if (gate_checks && unit == 0 && !sequencer_window)
      fail($sformatf("clock gating: the self-test sequencer clock runs outside reset and a self-test (%s)", name));
    if (gate_checks && unit >= 0 && idle_cycles >= IDLE_STOP_CYCLES)
      fail($sformatf("clock gating: the %s clock runs %0d cycles after the engine went idle (%s)", UNIT_NAMES[unit],
                     idle_cycles, name));
  end

endmodule

// BINDINGS
bind fakeram_256x128 kmc_gate_port_monitor u_clock_monitor (
  .port_clock  (clk),
  .port_enable (ce_in)
);

bind fakeregfile_64x64 kmc_gate_port_monitor u_read_monitor (
  .port_clock  (rclk),
  .port_enable (ren_in)
);

bind fakeregfile_64x64 kmc_gate_port_monitor u_write_monitor (
  .port_clock  (wclk),
  .port_enable (wen_in)
);

bind ICGx1_ASAP7_75t_R kmc_gate_cell_monitor u_gate_monitor (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);
