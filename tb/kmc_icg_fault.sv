// Clock gate cells whose enable a plusarg can hold at 0 or 1, for fault simulation in place of the kit's models.
package kmc_icg_fault_pkg;
  int selected = 0;   // instances named by +stuck_gate
endpackage

// One gate is chosen by +stuck_gate=PATH, its instance path below the design, and +stuck_value=0 or 1
// sets the value its ENA pin is held at. The latch is transparent while CLK is low and closes on the
// rising edge, so a flop behind the gate takes the value held before that edge.
`define KMC_FAULTY_ICG(cell) \
module cell (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  string target; \
  string path; \
  bit stuck = 1'b0; \
  bit stuck_value = 1'b0; \
  logic open; \
  initial begin \
    path = $sformatf("%m"); \
    if ($value$plusargs("stuck_gate=%s", target) && path.len() > target.len() \
        && path.substr(path.len() - target.len() - 1, path.len() - 1) == {".", target}) begin \
      stuck = 1'b1; \
      if (!$value$plusargs("stuck_value=%b", stuck_value)) $fatal(1, "stuck: no +stuck_value for %s", target); \
      kmc_icg_fault_pkg::selected++; \
      $display("stuck: ENA of %s held at %b", path, stuck_value); \
    end \
  end \
  wire enable = stuck ? stuck_value : ENA; \
  always_latch if (!CLK) open = enable | SE; \
  assign GCLK = CLK & open; \
endmodule

// CELLS
`KMC_FAULTY_ICG(ICGx1_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx1_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx1_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx2_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx2_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx2_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx2p67DC_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx2p67DC_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx2p67DC_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx3_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx3_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx3_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx4DC_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx4DC_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx4DC_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx4_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx4_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx4_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx5_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx5_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx5_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx5p33DC_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx5p33DC_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx5p33DC_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx6p67DC_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx6p67DC_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx6p67DC_ASAP7_75t_SL)
`KMC_FAULTY_ICG(ICGx8DC_ASAP7_75t_L)
`KMC_FAULTY_ICG(ICGx8DC_ASAP7_75t_R)
`KMC_FAULTY_ICG(ICGx8DC_ASAP7_75t_SL)
