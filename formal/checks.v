// Assumptions and assertions of the miters, which pass them in as flags.
module kmc_formal_checks (
  input wire first_cycle,
  input wire start_equal,
  input wire inputs_allowed,
  input wire ports_equal,
  input wire invariants_hold
);

  always @* begin
    if (first_cycle)
      common_start: assume (start_equal);
    input_bound: assume (inputs_allowed);
    ports: assert (ports_equal);
    invariants: assert (invariants_hold);
  end

endmodule
