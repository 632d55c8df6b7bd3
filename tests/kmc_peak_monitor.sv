// Counts table probes, walk slots and whole-side clears inside the engine for the bench's power windows.
module kmc_peak_monitor #(
  parameter int CYCLES = 1 << 19
) (
  input logic       clk,
  input logic [3:0] probe_ce,      // table bank requests
  input logic [3:0] probe_we,
  input logic [3:0] slot_busy,     // walker 0 in bits 1:0, walker 1 in bits 3:2
  input logic [4:0] hit_valid,
  input logic [4:0] hit_ready,
  input logic [4:0] hit_side,
  input logic [3:0] clear_busy,    // count banks
  input logic [3:0] clear_all,
  input logic [3:0] clear_whole,
  input logic [3:0] clear_side
);

  // PER CYCLE
  // Running totals at every rising edge, so the window can be cut once the
  // bench has found it.
  realtime edge_time [CYCLES];
  int four_probes [CYCLES];
  int probes [CYCLES];
  int both_walkers [CYCLES];
  int four_slots [CYCLES];
  int edges = 0;

  always @(posedge clk) begin
    int count;
    if (edges < CYCLES) begin
      count = $countones(probe_ce & ~probe_we);
      edge_time[edges] = $realtime;
      probes[edges] = (edges > 0 ? probes[edges - 1] : 0) + count;
      four_probes[edges] = (edges > 0 ? four_probes[edges - 1] : 0) + int'(count == 4);
      both_walkers[edges] = (edges > 0 ? both_walkers[edges - 1] : 0) + int'(|slot_busy[1:0] && |slot_busy[3:2]);
      four_slots[edges] = (edges > 0 ? four_slots[edges - 1] : 0) + int'(&slot_busy);
      edges++;
    end
  end

  // WHOLE-SIDE CLEARS
  // A clear after an overflow runs in all four banks at once, so bank 0
  // marks it. Hits of either side taken or kept waiting meanwhile are counted.
  bit in_clear = 0;
  realtime clear_from;
  bit clear_of;
  int other_taken, same_taken, same_waiting;

  always @(posedge clk) begin
    if (clear_busy[0] === 1'b1 && clear_all[0] === 1'b0 && clear_whole[0] === 1'b1) begin
      if (!in_clear) begin
        in_clear = 1;
        clear_from = $realtime;
        clear_of = clear_side[0];
        other_taken = 0;
        same_taken = 0;
        same_waiting = 0;
      end
      for (int l = 0; l < 5; l++) begin
        if (hit_valid[l] && hit_ready[l] && hit_side[l] != clear_of)
          other_taken++;
        if (hit_valid[l] && hit_ready[l] && hit_side[l] == clear_of)
          same_taken++;
        if (hit_valid[l] && !hit_ready[l] && hit_side[l] == clear_of)
          same_waiting++;
      end
    end else if (in_clear) begin
      in_clear = 0;
      $display("monitor: whole clear of side %0d from %0.1f to %0.1f ns, hits taken %0d of the other side and %0d of this side, %0d lane cycles with a hit of this side waiting",
               clear_of, clear_from, $realtime, other_taken, same_taken, same_waiting);
    end
  end

  // WINDOW
  function automatic int edge_at(input realtime at);
    int low, high, middle;
    low = 0;
    high = edges - 1;
    while (low < high) begin
      middle = (low + high) / 2;
      if (edge_time[middle] < at - 0.5)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  task automatic report(input string name, input realtime from_time, input realtime to_time);
    int first, last, cycles;
    if (to_time <= from_time)
      return;
    first = edge_at(from_time);
    last = edge_at(to_time);
    cycles = last - first + 1;
    $display("monitor: %s window %0.1f to %0.1f ns, %0d cycles, %0d probes, four probes in %0d%% of the cycles, both walkers busy in %0d%%, all four walk slots in %0d%%",
             name, edge_time[first], edge_time[last], cycles, probes[last] - probes[first - 1],
             100 * (four_probes[last] - four_probes[first - 1]) / cycles,
             100 * (both_walkers[last] - both_walkers[first - 1]) / cycles,
             100 * (four_slots[last] - four_slots[first - 1]) / cycles);
  endtask

  final begin
    report("steady", kmc_engine_tb.steady_from_time, kmc_engine_tb.steady_to_time);
    report("peak", kmc_engine_tb.peak_from_time, kmc_engine_tb.peak_to_time);
  end

endmodule

bind kmc_engine kmc_peak_monitor u_peak_monitor (
  .clk         (clk),
  .probe_ce    (u_probe_path.request_ce),
  .probe_we    (u_probe_path.request_we),
  .slot_busy   (u_count_path.slot_busy),
  .hit_valid   (hit_valid),
  .hit_ready   (hit_ready),
  .hit_side    (hit_side),
  .clear_busy  ({u_count_path.g_bank[3].u_bank.clear_busy, u_count_path.g_bank[2].u_bank.clear_busy,
                 u_count_path.g_bank[1].u_bank.clear_busy, u_count_path.g_bank[0].u_bank.clear_busy}),
  .clear_all   ({u_count_path.g_bank[3].u_bank.clear_all, u_count_path.g_bank[2].u_bank.clear_all,
                 u_count_path.g_bank[1].u_bank.clear_all, u_count_path.g_bank[0].u_bank.clear_all}),
  .clear_whole ({u_count_path.g_bank[3].u_bank.clear_whole_q, u_count_path.g_bank[2].u_bank.clear_whole_q,
                 u_count_path.g_bank[1].u_bank.clear_whole_q, u_count_path.g_bank[0].u_bank.clear_whole_q}),
  .clear_side  ({u_count_path.g_bank[3].u_bank.clear_side_q, u_count_path.g_bank[2].u_bank.clear_side_q,
                 u_count_path.g_bank[1].u_bank.clear_side_q, u_count_path.g_bank[0].u_bank.clear_side_q})
);
