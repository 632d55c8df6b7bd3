kmc_engine units
================

The engine is built from three groups of units under the top module
``kmc_engine``. The probe path takes reads and turns every k-mer into a hit
or a miss. The count path counts hits, walks the taxonomy and returns the
results. The control and test units hold the ring node, the registers, the
test access port and the memory self-test. This page fixes the signals
between the groups. Everything here is on ``clk`` unless it says otherwise,
and ``rst`` is the synchronized core reset, active high.

Shared definitions are in ``kmc_pkg`` (rtl/kmc_pkg.sv): sizes, the hash
matrix, the bucket slot and the self-test operation ``bist_op_t``.

Probe path
----------

``kmc_probe_path #(LANES)`` holds ``kmc_extractor``, ``kmc_hash`` (one per
lane), ``kmc_probe_xbar``, four ``kmc_table_bank``, ``kmc_bucket_xbar``,
``kmc_compare`` and ``kmc_hit_queue`` (one each per lane).

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - clock, reset, test enable of the clock gates
   * - ``rd_*``
     - in, out
     - the read stream ports of the engine
   * - ``read_enable``
     - in
     - a new read may start; a read already started finishes while ``run``
       is high
   * - ``run``
     - in
     - the run bit; no beat is taken while it is low, not even within a read
   * - ``read_idle``
     - out
     - no beat or step is held in the extractor; low in every cycle in
       which ``step_valid`` is high
   * - ``last_tag[15:0]``
     - out
     - ``rd_tag`` of the last beat taken
   * - ``read_taken``
     - out
     - one-cycle pulse when a read's last beat is taken
   * - ``step_valid``, ``step_side``, ``step_kmers[2:0]``, ``step_last``,
       ``step_tag[15:0]``
     - out
     - one extractor cycle of a read: its count side, how many of the lanes
       carry a k-mer (0 to LANES), whether it is the read's last step and,
       with it, the tag. Always taken. Every read has at least one step
   * - ``side_ready[1:0]``
     - in
     - count side s may take a new read; the extractor checks it before the
       first step of a read on side s. Reads use sides 0, 1, 0, 1 and so on
       from reset
   * - ``tload_valid``, ``tload_bank[1:0]``, ``tload_bucket[7:0]``,
       ``tload_data[127:0]``
     - in
     - one-cycle pulse, a bucket write; always taken, ahead of probes
   * - ``hit_valid[l]``, ``hit_side[l]``, ``hit_taxon[l][10:0]``
     - out
     - the head of lane l's hit queue when it is a hit
   * - ``hit_ready[l]``
     - in
     - the count path takes lane l's hit
   * - ``retire_valid[l]``, ``retire_side[l]``
     - out
     - a k-mer of that side left lane l: a miss dropped, or a hit taken
   * - ``bist_select``, ``bist_op``, ``bist_clear``
     - in
     - self-test control, to the four table wrappers
   * - ``bist_fail[3:0]``
     - out
     - sticky miscompare of table banks 0 to 3

Count path
----------

``kmc_count_path #(LANES)`` holds ``kmc_read_tracker``, ``kmc_hit_xbar``,
four ``kmc_count_bank`` (each with its bank of both count tables and its
candidate lists), ``kmc_walk_control``, two ``kmc_walker`` and
``kmc_result``.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - as above
   * - ``step_*``, ``side_ready``, ``hit_*``, ``retire_*``
     - in, out
     - from and to the probe path
   * - ``res_valid``, ``res_ready``, ``res_data[63:0]``
     - out, in, out
     - the result stream ports of the engine
   * - ``pload_valid``, ``pload_word[7:0]``, ``pload_data[127:0]``
     - in
     - a parent table write, held until taken
   * - ``pload_ready``
     - out
     - the write is taken in this cycle; only while no walk runs
   * - ``clearing``
     - out
     - the count tables are being cleared after ``rst``
   * - ``engine_idle``
     - out
     - no read is open (every read whose step arrived has left as a
       result), and the result queue is empty; low from the cycle after a
       step arrives. It can rise while the last read's side is still being
       cleared. A self-test that starts then overrides the rest of the
       clear, and leaves every count word zero.
   * - ``results_count[31:0]``
     - out
     - results taken at the port since ``rst``
   * - ``bist_select``, ``bist_op``, ``bist_clear``
     - in
     - self-test control, to the ten wrappers of this group
   * - ``bist_fail[9:0]``
     - out
     - parent copies 0 and 1 in bits 1:0, count banks 0 to 3 of side 0 in
       bits 5:2 and of side 1 in bits 9:6

Control and test
----------------

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - job
   * - ``kmc_engine``
     - all
     - top: reset synchronizers, the groups, ``read_enable = run and not
       clearing and not bist_hold``
   * - ``kmc_ring_node``
     - ``ring_clk``
     - passes words on, decodes frames for this engine, fills replies, holds
       the fetch buffer
   * - ``kmc_ring_bridge``
     - both
     - four-phase handshake with the request held stable, ring to core, and
       the read data back
   * - ``kmc_regs``
     - ``clk``
     - registers, bucket writes (``tload_*``), parent writes (``pload_*``)
   * - ``kmc_tap``
     - ``tck``
     - IEEE 1149.1 controller, instruction and data registers
   * - ``kmc_tap_bridge``
     - both
     - snapshot and self-test requests, four-phase, TAP to core, and the
       snapshot back
   * - ``kmc_status``
     - ``clk``
     - takes the STATUS and MBIST_STATUS snapshots
   * - ``kmc_mbist``
     - ``clk``
     - March C- sequencer, ``bist_hold``, the named ``bist_select``
       register, the pipelined broadcast of ``bist_op``
   * - ``kmc_sram_256x128``, ``kmc_sram_64x64``
     - ``clk``
     - memory wrappers with the self-test multiplexers and compare
   * - ``kmc_clock_gate``
     - any
     - integrated clock gate with test enable
   * - ``kmc_sync``, ``kmc_reset_sync``
     - any
     - two-flop synchronizer; reset synchronizer bypassed in scan mode

Memory wrappers
---------------

``kmc_sram_256x128`` (one read-write port) has ``clk``, ``ce``, ``we``,
``addr[7:0]``, ``wdata[127:0]`` and ``rdata[127:0]``. ``rdata`` comes
straight from the macro, valid after the edge that follows the read. The
wrapper's own ports for the self-test are ``bist_select``, ``bist_op``,
``bist_clear`` and ``bist_fail``.

``kmc_sram_64x64`` (one read port, one write port, bit write mask) has
``clk``, ``ren``, ``raddr[5:0]``, ``rdata[63:0]``, ``wen``, ``waddr[5:0]``,
``wdata[63:0]`` and ``wmask[63:0]``, with the same self-test ports. It skips
self-test operations whose address is 64 or more. A read and a write of one
word in one cycle return undefined data, so the user never relies on it.

Both wrappers also take ``scan_en``, the test enable of their clock gates.
Each macro port clock runs through a ``kmc_clock_gate`` enabled by that
port's own enable after the self-test multiplexer (``ce`` for the 256x128,
``ren`` and ``wen`` for the 64x64), because the macros draw their clock
power on every edge whether or not the port is enabled. ``rdata`` holds its
last word while the port is idle, as it did with a free-running clock.

While ``bist_select`` is high the wrapper drives the macro from ``bist_op``
alone. ``bist_op`` reaches every wrapper registered, and a wrapper compares
the word read by an operation in the following cycle and sets its sticky
``bist_fail`` on a mismatch. ``bist_clear`` clears it.

Latency budget
--------------

The clock edges are counted from the extractor's output register (edge 0).
Without bank conflicts and with empty queues, the probe path presents a hit
at ``hit_valid`` for the hit crossbar to take at edge 7, and the count path
writes it to the count memory at edge 10. The requirement allows edge 12.
Each path checks its part with an assertion: edge 0 to taken at 7 in the
probe path (a lane granted at once, empty queue, ``hit_ready`` high), and
taken to written in three edges in the count path (empty coalescing
buffer).
