016 Memory clock gates and two fixes after freeze
=================================================

The whole sign-off of run 012 put 74.8 of the 87.6 mW of workload power in
the memories and failed the static drop at the count memories (5.60% on VDD
and 5.82% on VSS against 3%). The macros' Liberty charges 1.345 pJ on each
edge of every port clock, enabled or not, so an idle port cost as much as an
access. That run also counted each memory at its Liberty power plus the
specification's per-macro figure, which the limits no longer add.

We gated each port clock inside the memory wrappers: ``clk`` of the
256x128, ``rclk`` and ``wclk`` of the 64x64, each through ``kmc_clock_gate``
enabled by the port's own enable after the self-test multiplexer, with the
scan test enable (``scan_en`` or ``scan_mode``). That is 22 gates. The
outline was fixed at the same time at the frozen netlist's size (die
229.824 x 143.640 um), and the sign-off's power now counts only the steady
part of the workload run, which the bench marks (``steady_from_ns`` to
``steady_to_ns``, 3.9 us), and not the table loads and the drain around it.

Clock advance
-------------

The memories are clocked about their hold time ahead of the registers. The
first build put the -50 ps latency on the gates' clock pins, and the tree
builder balanced the memories with the registers instead, because it builds
a latency as skew only at real sinks:

.. code-block:: text

   [INFO CTS-0922] No skew on purpose: latencies set on pins or ports hide the tree from the timer.

With the latency on the macro clock pins, behind the gates, it carries the
advance back through them. On the same placement, up to the clock tree:

.. list-table::
   :header-rows: 1

   * - latency on
     - memory advance SS (ps)
     - memory advance FF (ps)
     - register skew SS (ps)
     - hold cells
   * - gate clock pins, -70 ps
     - -8.1 to +5.6
     - about 0
     - 11.8
     - 250
   * - macro clock pins, -50 ps (kept)
     - 46.5 to 52.1
     - 28.1 to 33.5
     - 53.5
     - 244

After routing the kept build reads 41.9 to 47.0 ps at SS and 23.6 to
31.6 ps at FF. A review of the change against the plan found the same fault
first and nothing else (review table, rows M1 to M3).

Power and drop
--------------

Sign-off ``--only grid,power,ir`` on the routed layout of the gated RTL with
the fixed outline (commit 05e165b with the gates, before the side release):

.. code-block:: text

   PASS  power   39.08 mW on the run test=workload,case=workload,seed=2, mode func, corner TT
                 note: activity is counted from 84590 to 88501 ns of the run's 89684.9
   PASS  ir      drop/VDD 1.6963 % (at most 3), 11.9 mV at clkbuf_leaf_54_clk (97.632, 69.93)
                 drop/VSS 1.787 % (at most 3), 12.5 mV at clkbuf_leaf_54_clk (97.632, 69.66)

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - gated, whole run
     - gated, steady part
   * - workload power (mW)
     - 87.6
     - 16.0
     - 39.1
   * - memories (mW)
     - 74.8
     - 3.6
     - 20.1
   * - sign-off drop VDD / VSS
     - 5.60% / 5.82%
     - 1.23% / 1.33%
     - 1.70% / 1.79%

The enables were high for 63 to 77% of the workload's cycles on the table
memories, 31 to 37% on the parent tables and 10 to 38% on the count ports
(measured in the review's bench run), which puts the memories' clock pins at
about 18 mW, close to the 20.1 mW above.

The project's own check at the specified load (``make ir-check``, memories at
1.25 times 1.5 and 0.6 mW) cannot see the gates. With the steady part's cell
powers, which are higher than the whole run's, it read 2.48% and 2.64% at
the sign-off's bump alignment but 4.79% at the worst one, on the grid of
run 011. That is the next work on the grid (run 014).

Two fixes in the count and read paths
-------------------------------------

- The bench's ring run failed when given the overflow or saturate case: a
  beat was taken 218 cycles after the run bit fell, because the extractor
  let a started read finish. The interface specification holds ``rd_ready``
  low while the run bit is clear, so the extractor now takes the run bit.
  Both pairings pass, and so do the twelve listed runs.
- The walks run's new case (120 reads of 150 bases whose five paths lie in
  count bank 0) read 52 cycles a read against 50. A trace of the walk
  control showed the loop of one side: clear (6 cycles), fill (about 48) and
  walk (about 47), alternating 48 and 55 cycles a read. The side is now
  released as its result leaves, and the count banks hold the new read's
  updates while its clear runs. The case then reads 49 at seeds 1 to 6, and
  the twelve runs pass. That change has its own review (row M4).

Timing of the gated layout before the side release, from the flow's routed
report: setup +36.5 ps, hold +10.4 ps, no router marker; the equivalence
check, the four-state reset check, the scan shift, the layout check and the
constraint check passed on its placed netlist.

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants`` on commit 51d3642 (bench 17 of 17,
coverage passed) caught 25 of 30 over all modules against 26, with one more proved equivalent and
replaced, and 17 of 20 in control logic. Mutant 3 of the ring bridge is now caught by the ring
run. The survivors:

.. code-block:: text

   6   rtl/kmc_read_tracker.sv:89: bit 7 of 'outstanding[s] + ...' stuck at 0
   9   rtl/kmc_sram_64x64.sv:63: ...g_side[0].u_table.u_read_gate.enable stuck at 1 at pin ren_in
   12  rtl/kmc_mbist.sv:66: u_mbist.pending stuck at 1 in 'rst || pending' (clock gate enable)
   19  rtl/kmc_table_bank.sv:39: u_probe_path.g_bank[1].u_bank.memory_addr[4] inverted
   23  rtl/kmc_clock_gate.sv:9: ...u_read_gate.test_enable stuck at 1 at pin SE

The configuration sets ``patience = 10``. The proofs still ran under ``prlimit --cpu=20`` and
the set-aside analysis under ``--cpu=18``, and a run with ``patience = 100`` (scratch copy of
the configuration) gave the same limits and the same five survivors. The analysis of 12 and 19
was cut off in its pdr search after about 13 s. For 9 and 23 it ended at once, because the
memory's clock pin now toggles while the port is idle behind the opened gate, which it does not
set aside. None of the four changes anything but idle clock and read activity or a consistent
address mapping, so no port can show it. Mutant 6 needs 128 k-mers of a side in flight, where
the credits allow about 48. The row in the pending list starts with 'tool:'.

Not checked here
----------------

- The sign-off's timing, DRC and LVS ran only in the whole run that follows
  (run 017).
- The ring and TAP bridges' interaction with the gated memories was not
  simulated beyond the twelve runs.
