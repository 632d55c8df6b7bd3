kmc_engine test descriptions
============================

Each engine copy is tested through its own test access port (TAP), its
memory self-test and sixteen scan chains. The behaviour is specified in
kmc_engine interface, sections Test access port, Scan and Resets. The figures
below come from the RTL, from that specification and from the final layout of
release 1.7, which the whole sign-off of run 038 checked and from which the
hand-off views were written, unless a figure names another run. Release 1.7
is a new layout of the repaired RTL in release 1.5's outline, so its chains,
their order, the lockup latches and every figure taken from the routed
netlist are new.

Test access port
----------------

The controller follows IEEE 1149.1. It has a 4-bit instruction register that
captures 0b0001 in Capture-IR, so the bits shifted out of one copy's
instruction register are 1, 0, 0, 0 in that order. Test-Logic-Reset, whether
reached by ``tms`` or by ``trst_n``, selects IDCODE. Registers shift in at
``tdi`` and out at ``tdo`` least significant bit first. ``tdi`` and ``tms``
are sampled on the rising edge of ``tck``, ``tdo`` changes on the falling
edge and is low outside Shift-IR and Shift-DR. ``tck`` runs at 50 MHz at
most.

.. list-table:: Instructions (RTL ``kmc_tap``)
   :header-rows: 1

   * - opcode
     - instruction
     - data register
     - length
     - captures
   * - 0b0001
     - IDCODE
     - identification
     - 32
     - 0x14B4D001
   * - 0b0010
     - STATUS
     - status snapshot
     - 64
     - the last completed snapshot
   * - 0b0011
     - MBIST_START
     - one bit
     - 1
     - 0
   * - 0b0100
     - MBIST_STATUS
     - self-test result
     - 32
     - the last completed snapshot
   * - 0b1111, 0b0000 and 0b0101 to 0b1110
     - BYPASS
     - bypass
     - 1
     - 0

BYPASS and IDCODE have the roles described in *JTAG boundary scan: from
board-level interconnect test to production and field diagnosis*,
section 3. The block has no boundary register, so EXTEST and SAMPLE are not
implemented. The IDCODE value splits into the usual fields:

.. list-table:: IDCODE
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0x4B4D
   * - 11:1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed
     - 1

Every copy returns the same IDCODE, so a copy is known by its place in the
chip's TAP chain.

Snapshots
~~~~~~~~~

STATUS and MBIST_STATUS read a snapshot that the core takes in one ``clk``
cycle, all fields together. A snapshot is asked for at the falling edge of
``tck`` in Update-IR when either instruction is loaded, and in every
Update-DR while one of them is selected.
It is ready four ``tck`` cycles after the update, and Capture-DR loads the
last completed one. To read a fresh value, the controller therefore spends at
least four ``tck`` cycles in Run-Test/Idle between the update and the next
Capture-DR. A second DR scan reads the snapshot asked for by the update of
the first, so repeated DR scans sample the engine repeatedly, as in the
on-line acquisition of *Radar embedded test and diagnosis technology based on
boundary scan*, section 4.3. ``clk`` must run for a snapshot, and ``trst_n``
must stay high for one ``tck`` cycle after the update that asks for it.

.. list-table:: STATUS snapshot (64 bits)
   :header-rows: 1

   * - bits
     - contents
   * - 15:0
     - ``rd_tag`` as sampled with the last beat taken, of any kind; 0 after
       ``rst_n`` until a beat is taken
   * - 31:16
     - ``res_data[15:0]`` as on the port
   * - 32
     - ``rd_valid``
   * - 33
     - ``rd_ready``
   * - 34
     - ``res_valid``
   * - 35
     - ``res_ready``
   * - 39:36
     - the state register's bits 3:0 (clearing in bit 36, self-test pending
       or running in bit 37, idle in bit 38, run in bit 39)
   * - 55:40
     - results delivered since ``rst_n``, bits 15:0
   * - 63:56
     - reads taken since ``rst_n``, bits 7:0

Memory self-test
----------------

The self-test runs March C- on all fourteen memories in parallel at core
speed and compares each read in the memory's own wrapper. It is started and
read over the TAP:

#. Bring the copy out of reset: ``rst_n`` high and the count-table clear
   finished (64 ``clk`` cycles after the reset ends).
#. Run ``clk`` at 1.1 GHz (1.0 GHz for releases 1.0 to 1.2) and ``tck`` at
   50 MHz. ``ring_clk`` is not needed
   while no ring command is open. Hold ``res_ready`` high, or the engine
   waits until every result has left. End any read on the port with its
   ``rd_last`` beat. While the test is pending the port takes the rest of
   an open read even with the run bit clear.
#. Shift 0b0011 (MBIST_START) into the instruction register. The request is
   made at the falling edge of ``tck`` in Update-IR.
#. Wait in Run-Test/Idle with ``trst_n`` high for at least 131 ``tck``
   cycles (derived below).
#. Shift 0b0100 (MBIST_STATUS) into the instruction register, wait four
   ``tck`` cycles, and scan the 32-bit data register.
#. If bit 1 is still set, scan the data register again after four more
   cycles. The test has ended when bit 0 is set and bit 1 is clear.

The bench measures 2,561 core cycles from the first operation to the last
compare (MBIST_STATUS bits 31:16, the sign-off's bench figure of run 030),
against 10 x 256 = 2,560 operations on the 256-word memories. Before the
first operation the request crosses to ``clk`` in two cycles and the engine
waits 16 cycles once it is idle, and the result is registered a few cycles
after the last compare. From the update this comes to under 2,600 core
cycles, or 2.6 us at 1.0 GHz, which is 130 ``tck`` cycles at 50 MHz. With one
spare cycle we wait 131, which also covers the 2.4 us at 1.1 GHz. At a slower ``tck`` the count scales
with the frequency (27 cycles at 10 MHz).

A start while a test is pending or running is ignored. While the test is
pending or running the engine holds ``rd_ready`` low and the ring refuses
writes and reads. Afterwards every memory holds zeros, so the tables must be
loaded again before reads are classified.

.. list-table:: MBIST_STATUS (32 bits)
   :header-rows: 1

   * - bits
     - contents
   * - 0
     - done: a test has run to its end since ``rst_n``
   * - 1
     - pending or running
   * - 15:2
     - pass, one bit a memory, below
   * - 31:16
     - core cycles of the last test, saturating

.. list-table:: Pass bits
   :header-rows: 1

   * - bit
     - memory
     - instance (b = 0 to 3, w = 0 or 1)
   * - 2 + b
     - table bank b (256 x 128)
     - ``u_probe_path.g_bank[b].u_bank.u_sram.u_macro``
   * - 6 + w
     - parent table copy w (256 x 128)
     - ``u_count_path.g_walker[w].u_walker.u_table.u_macro``
   * - 8 + b
     - count bank b, side A (64 x 64)
     - ``u_count_path.g_bank[b].u_bank.g_side[0].u_table.u_macro``
   * - 12 + b
     - count bank b, side B (64 x 64)
     - ``u_count_path.g_bank[b].u_bank.g_side[1].u_table.u_macro``

A passing copy reads 0x0A01FFFD: 2,561 cycles, all fourteen pass bits set,
not running, done. Each wrapper flags any read that differs from the expected
word, and the flags are taken as the pass bits when the test ends. A failing
memory therefore reads with done set, bit 1 clear and its own pass bit low,
until the next test ends. For example, table bank 2 failing gives 0x0A01FFED.
A cycle count far from 2,561 points to the sequencer rather than a memory.
Before the first test after ``rst_n`` the register reads 0.

Scan
----

Every register on ``clk`` and ``ring_clk`` is a scan flop (SDFH) in one of
sixteen chains from ``scan_in[k]`` to ``scan_out[k]``. The 181 registers on
``tck``, which have an asynchronous reset, are not scanned, and the memories
are covered by the self-test alone. All scan ports stand on the south edge.

.. list-table:: Scan controls
   :header-rows: 1

   * - phase
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - operation
     - 0
     - 0
     - ``clk`` 1.1 GHz, ``ring_clk`` 100 MHz
   * - shift
     - 1
     - 1
     - ``clk`` and ``ring_clk`` together at 100 MHz, in phase
   * - capture
     - 1
     - 0
     - one pulse of ``clk`` (timed at 1.1 GHz) or of ``ring_clk``
       (timed at 100 MHz)

``scan_mode`` names the test phases for the constraints and is read by no
cell, so the tester may drive it as in the table or tie it.

The test enable of every clock gate is ``scan_en`` alone.
Shift opens all 374 gates: the 26 of the RTL (memory ports, walkers,
self-test sequencer, probe window writes) and the 348 that synthesis infers
from register enables. In capture each gate follows its functional enable,
so a capture pulse loads the registers as one cycle of operation does, and a
pattern can observe a stuck gate enable and the logic that feeds it. In
release 1.1 the test enable was ``scan_en`` or ``scan_mode``, which held
every gate open in capture too, so those faults could not be observed. Release
1.2 changed this by a metal ECO, and from release 1.3 the RTL gives every
gate ``scan_en`` alone, so no OR cell stands before the test enables. Fault
coverage is counted with the gates following their enables. The memory
gates follow theirs as well, so a capture pulse can write a memory. They
could have been left open, but a macro's own enables carry the same signal
as its gate's enable, so the memories act the same either way. The 22
memory gates clock only the macros, which are not scanned, so a stuck enable
of one of them is not observed by scan: stuck at 0 its memory fails the
self-test, and stuck at 1 it only draws the memory's idle clock power.
Patterns must be generated from the netlist and chain order of the release
that is taped out. Those made for release 1.1 expect every gated register to
load in capture. Release 1.5 has new cells and chains, so patterns made for
release 1.3 or 1.4 do not fit it either.

A pattern launches off capture. Shift and capture must follow these rules:

* ``scan_en`` changes only while ``clk`` and ``ring_clk`` are held low, at
  least 5 ns before the next rising edge. Every gate's latch is transparent
  while its clock is low, and shift times ``scan_en`` to all 374 test
  enables against the 10 ns cycle.
* After capture ``scan_en`` rises at least 5 ns ahead of the first unload
  edge, so that every gate is open again for that edge. A gate still shut
  would hold its registers for one edge and shift their chain one place late.
* Launch off shift is not supported, because ``scan_en`` is not timed to the
  gates within one core period.

During scan ``tck`` is held low with ``trst_n`` asserted, and ``rst_n`` and
``ring_rst_n`` are held high. The reset synchronizers are scan flops, so
capture takes the core and ring resets from the loaded pattern.

Shift is timed at 10 ns with ``clk`` and ``ring_clk`` as one waveform. The
scan inputs and outputs have 5 ns outside the block in shift (the scan row
of the port budgets in kmc_engine plan). Each chain holds its ``ring_clk``
flops first, next to ``scan_in``, then its ``clk`` flops. Where a chain
changes clock, a lockup latch (DLLx1 in run 038) on the launching ``ring_clk``
is transparent while that clock is low and holds the bit through the high
phase. It adds no shift cycle. Every scan flop passes its inverted output
(QN) to the next scan input, so a bit comes out of ``scan_out[k]`` inverted
when the chain has an odd length.

In capture the constraints time ``clk`` at 1.1 GHz (909 ps) and ``ring_clk`` at
100 MHz, each within its own domain. Paths between the two domains are timed
only as the asynchronous crossings of operation (one core period, no hold),
so a capture pulses one of the two clocks, and a pattern that pulses both
must treat the crossings' first synchronizer stages as unknown.

.. list-table:: Chains (run 038, final layout)
   :header-rows: 1

   * - chains
     - scan flops each
     - lockup latches
   * - 4, 13, 14
     - 467
     - none
   * - 15
     - 468
     - none
   * - 0 to 3, 5 to 12
     - 467
     - one

The chains hold 7,473 scan flops, 248 of them on ``ring_clk``, and 12 lockup
latches. One load takes 468 shift cycles, 4.68 us at 100 MHz.

Chain order file
~~~~~~~~~~~~~~~~

``make views`` writes ``kmc_engine_scan_chains.txt`` among the hand-off
views. It traces each chain in the final database, written by the ECO stage
on the routed database,
through the buffers and inverter pairs that repair put on it, and gives one
block a chain after three comment lines. Chain 1 of run 038 begins:

.. code-block:: text

   chain 1
   scan_in scan_in[1]
   scan_out scan_out[1]
   length 467
   lockups 1
   flop 0 u_ring_node.fetch_buffer[17]$_DFFE_PP_ SDFHx4_ASAP7_75t_R ring_clk
   ...
   flop 27 u_ring_node.fetch_buffer[15]$_DFFE_PP_ SDFHx1_ASAP7_75t_R ring_clk
   lockup scan_lockup_1 DLLx1_ASAP7_75t_R ring_clk after 27
   flop 28 u_probe_path.u_extractor.kmer[194]$_DFFE_PP_ SDFHx1_ASAP7_75t_L clk
   ...
   end

Flop 0 is next to ``scan_in``, and ``length`` counts the scan flops, which is
the number of shift cycles. Each line gives the instance as in the hand-off
netlist, its cell and its clock, and a lockup line names the flop it follows.
The file is written again with every layout, so patterns must be generated
from the file of the layout that is taped out.

On the final layout of run 038 ``make views-check`` found all 7,473 scan
flops and 12 lockup latches that the file names in the hand-off netlist,
each with its cell. The scan shift simulation of the final netlist in run
038 passed with the layout's chain order. No pattern was generated or
simulated from the file itself.

Capture checks
~~~~~~~~~~~~~~

Two checks in ``tools/checks.mk`` simulate the routed netlist in the
testbench ``kmc_capture_tb``. It loads random patterns through the sixteen
chains at 100 MHz, applies one capture pulse of ``clk`` or of ``ring_clk``,
and unloads through ``scan_out`` while the next pattern goes in. The first
pattern is shifted through twice without a pulse and must come out
unchanged. The memories have no reset and are clocked in shift with whatever
the registers hold, so the bench runs in two states from a fixed random
start (seed 1). Runs that are compared start from the same state and load the
same patterns, and their memories then hold the same words. Each run also
records the gate enables and the flop data inputs just before the pulse.
``flow/capture_compare.py`` checks that every register took its data input
where its clock pulsed with every gate on its path enabled, and held its
value elsewhere.

- ``make capture-check`` loads 16 patterns for each clock, once with
  ``scan_mode`` 1 (capture) and once with ``scan_mode`` 0 (operation), and
  compares the unloads register by register. The routed netlist must agree
  in every register. A copy of it whose gates take their test enable from
  ``scan_mode``, as release 1.1's did (written by
  ``flow/gate_test_enable.py``), must show the mismatch.
- ``make stuck-enables`` holds the ENA pin of each of the 352 register gates
  at 0 and then at 1, and runs the patterns of the gate's own clock in
  capture: 64 random loads of each clock, followed by directed loads for the
  faults that the random ones miss. A fault is detected when an unload
  differs from the fault-free run. The 22
  gates that clock only memory macros are left out (see Coverage of gates
  and registers). The faults are put in by
  ``tb/kmc_icg_fault.sv``, a model of the kit's gate cells that replaces the
  kit's in these runs only. It is kept in ``tb/`` rather than ``sim/``,
  because every simulation reads all of ``sim/`` as macro models and would
  then lose the kit's gate model. The report
  (``checks/stuck/*/stuck_enables.csv`` in the build folder) gives each
  fault's first differing load, or the reason it was missed, taken from the
  fault-free run. The check fails if any fault disagrees with that
  prediction, if a fault is detected on the copy whose gates follow
  ``scan_mode``, if a fault-free run differs from a second one, if the
  example fault (``u_ring_node`` gate 1 held at 1) is missed, if a gate
  name matches no instance, if a directed fault is not found by its own load
  or an earlier one, or if an unreachable one is found.

The directed loads are written by ``flow/capture_directed.py`` from the
routed netlist. For each fault that the random loads miss, it builds the
enable's logic and the data inputs of the registers behind the gate back to
the scan flops, with the cell functions of the kit's Liberty, and asks Z3
for scan bits that set the enable to the value that the fault inverts, open
every gate above it and give at least one register behind it a data input
that differs from its loaded value. The answer must hold for every value of
the memory outputs, the unscanned registers and ``scan_in``. The primary
inputs keep the values that the capture bench holds (``scan_en`` 0, the TAP
in reset). Answers that do not conflict share a load, and the free bits are
filled at random. Before solving, the script checks its model of the netlist
against the trace of the random loads, every enable and data input that it
can evaluate. A fault for which no load exists is listed, with its reason,
in ``checks/stuck/final/unreachable.txt``.

Both take the netlist by variable:

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - use
   * - ``FINAL_NETLIST``
     - ``$(BUILD)/final.v``
     - routed netlist, which must pass. The copy whose gates follow
       ``scan_mode`` is made from it and must fail
   * - ``CAPTURE_CHAINS``
     - ``$(BUILD)/scan_chains.txt``
     - chain order of both
   * - ``CAPTURE_LOADS``, ``STUCK_LOADS``
     - 16, 64
     - patterns for each clock
   * - ``CAPTURE_SEED``
     - 1
     - start state, and the ``clk`` patterns (the ``ring_clk`` patterns
       take the next seed)
   * - ``CAPTURE_JOBS``
     - 8
     - build threads and runs side by side

The figures below were taken in run 038 on the routed netlist of release
1.7 and its copy. Every run agreed with its own trace. With 8 runs side by
side, ``make capture-check`` took under a minute and ``make stuck-enables``
about nine minutes, the directed loads included.

.. list-table:: Capture against operation, 16 patterns for each clock (run 038)
   :header-rows: 1

   * - pulse
     - routed netlist
     - gates following ``scan_mode``
   * - ``clk``
     - all 7,473 registers agree
     - 28,629 bits of 5,773 registers differ, in all 16 loads
   * - ``ring_clk``
     - all 7,473 registers agree
     - 1,566 bits of 198 registers differ, in all 16 loads

.. list-table:: Stuck gate enables, 64 random loads of each clock and 10 directed ``clk`` loads (run 038)
   :header-rows: 1

   * - faults
     - routed netlist
     - gates following ``scan_mode``
   * - on 346 ``clk`` gates
     - 692, 688 detected
     - 692, none detected
   * - on 7 ``ring_clk`` gates
     - 14, 9 detected
     - 14, none detected
   * - missed, no scan load reaches them
     - 9
     -
   * - missed, SE 1 in every capture
     -
     - 706

Random loads found 595 faults within the first 16 loads, 626 within 32 and
653 within 64. Ten directed loads follow them in the ``clk`` set, for the 44
reachable faults among the 53 that the random loads missed, and they find
all 44. In release 1.5 (run 030) the directed loads served these 45:

* 39 enables outside the ring node that stayed at 0 in every random load
  (30 gates of the count banks, 8 of the result queue and one of the walk
  control)
* five that stayed at 1 (the hit queues of lanes 1 to 4 and self-test
  sequencer gate 4)
* self-test sequencer gate 3 held at 1, whose enable fell in one random
  load without changing a register behind the gate

No ``ring_clk`` load is directed. Nine faults stay missed in release 1.7,
and no scan load can find them. Those of release 1.5 (run 030) were:

.. list-table:: Stuck enables that no scan load reaches
   :header-rows: 1

   * - gates
     - stuck at
     - reason
   * - walker 0 and walker 1, gates 9 and 10 (the ``sum`` registers)
     - 1
     - whenever the enable is low, every register behind the gate already
       has its data input equal to its value, because the data logic holds
       it too, for any value of every source
   * - ring node, gates 1 to 5
     - 0
     - the enable depends on ``ring_in_valid``, a primary input that the
       capture bench holds at 0. A tester that drives it high in capture
       would reach them, which we have not simulated

These faults are left to the functional test. A trial that ran every fault with the patterns
of both clocks detected none with the other clock's patterns, so each fault
runs with its own clock's alone.

Run 030 detects the same 695 faults as release 1.4 (run 028), so every
enable found in release 1.4 is found in release 1.5 too. The loads that find
them differ, because the same seed puts its bits into other registers along
the new chains. In release 1.4 (run 028) the random loads found 605, 633
and 659 faults within 16, 32 and 64 loads, and seven directed loads found
36 of the 45 that they missed.

Coverage of gates and registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every kind of clock gate and register of the engine has a production test,
and the memory gates are the only gates that scan does not observe.
A memory gate stuck at 0 stops every access of its port, so the memory
behind it fails the self-test and reads with its own pass bit low in
MBIST_STATUS. A memory gate stuck at 1 changes no logic value, because the
macro's own enable pins carry the gate's enable. No logic test observes it,
and it only draws the port's idle clock power, about 2.7 mW a port (kmc_engine
design review, row C5).

.. list-table:: Production tests by kind of gate and register
   :header-rows: 1

   * - gates or registers
     - count
     - fault
     - test
     - observed at
   * - memory gates (one a table bank and parent table copy, a read and a
       write gate a count memory)
     - 22
     - enable stuck at 0
     - memory self-test
     - the memory's pass bit in MBIST_STATUS
   * - memory gates
     - 22
     - enable stuck at 1
     - none
     - idle clock power only
   * - register gates (348 inferred, the walkers', the self-test
       sequencer's and the probe window writes')
     - 352
     - enable stuck at 0 or 1
     - scan capture, each gate following its enable. Nine faults on nine
       gates are reached by no scan load (table above)
     - the unload
   * - scan flops on ``clk`` and ``ring_clk``, lockup latches
     - 7,462 and 11
     - chain order, shift
     - scan shift
     - ``scan_out``
   * - TAP registers on ``tck`` (not scanned)
     - 181
     - function
     - TAP tests: instruction capture, IDCODE, BYPASS, STATUS, MBIST_START
       and MBIST_STATUS
     - ``tdo``
   * - memories
     - 14
     - cell and decoder faults
     - memory self-test (March C-)
     - the memory's pass bit in MBIST_STATUS

We check the self-test against the memory gates with ``make memory-gates``
(``tools/memory_gates.mk``). It reads the 22 gates and the memory that each
clocks from the instance names of the routed netlist, and runs the testbench
``kmc_test_port_tb`` once without a fault and once with each gate's enable
held at 0 by ``tb/kmc_icg_fault.sv``. The testbench drives only the ports:
the TAP at 20 ns, ``clk`` at 909 ps and ``ring_clk`` at 10 ns. The faulty
runs go in two states from a random start, because in four states a memory
that is never clocked reads unknown and its pass bit comes out unknown rather
than low. The fault-free run goes in both. On the routed netlist of release
1.7 (run 038) every one of the 22 runs read only its own memory as failed,
and the fault-free runs read every memory passing. Its failing cases failed as they
must (two runs swapped in the report, gate 1 with the fault-free
expectation, a netlist with one write gate renamed and a gate name that
matches no instance). The table of runs is
``checks/memory_gates/summary.txt`` in the build folder. The 22 gates held
at 1 were not simulated, since no test can see them.

Timed simulation
----------------

``make timed-sim`` simulates the routed netlist with the delays of the
sign-off's extracted parasitics, at SS with the maximum delays against the
setup checks and at FF with the minimum delays against the hold checks. Cell
and wire delays are scaled by the derates of the constraints, and clock
uncertainty has no counterpart. The simulator's settings are given in the
tools README, section Timed simulation. The runs are:

* the scan shift at 10 ns
* a launch and capture of 16 random ``clk`` loads at 909 ps, whose unload
  must equal that of the same run without delays
* the test port testbench (``kmc_test_port_tb``), which runs the TAP at
  20 ns, ``clk`` at 909 ps and ``ring_clk`` at 10 ns, and the self-test
* the capture at 700 ps and the self-test at 600 ps, both at SS, which must
  fail

A run passes when its testbench passes and no timing check fires after the
first 1 ns, while the netlist still settles from its unknown start. The
benches start the three clocks at fixed phases. The first stages of the ten
synchronizers (``SYNC_FIRST_STAGE``: the two reset synchronizers and those of
the ring and TAP bridges) keep their clock and scan checks but not the
checks on their D input, which samples another clock.

.. list-table:: Timed runs on the routed netlist (run 038)
   :header-rows: 1

   * - run
     - SS
     - FF
   * - shift at 10 ns
     - pass
     - pass
   * - launch and capture at 909 ps
     - pass, unload equal to the run without delays
     - pass, unload equal to the run without delays
   * - TAP and self-test
     - pass
     - pass
   * - capture at 700 ps
     - fail, 4 checks after 1 ns
     -
   * - self-test at 600 ps
     - fail, testbench failed
     -

In run 031 both timed captures compared 119,367 register bits in 16 loads,
and 25 bits were unknown in the run without delays.

In run 030 the synchronizers' first stages still had their D checks, and
the TAP and self-test runs failed at both corners. At FF two setup checks
fired at 10,584 ns on the first stage of the TAP-to-core synchronizer
(``u_tap_bridge.u_core_sync``), and the testbench passed. At SS a setup
check fired at 12,481 ns on the first stage of the ring-to-core synchronizer
(``u_ring_bridge.u_core_sync``). The simulator made the flop unknown, STATUS
read the state register as x100 at 14,288 ns, the unknown reached count bank
3's memories, whose checks fired 128 times, and MBIST_STATUS read unknown.
In release 1.4 (run 028) both runs passed at the same phases. The other
clocks' edges drift through every phase of ``clk`` during a run, so whether
one of the few handshake edges lands in a setup window depends on the clock
tree's latencies, which the new layout changed. The second stage of each
synchronizer gives such a sample a cycle to settle, so the first stages
lost their D checks (112 checks on 10 flops), and the runs passed on the
same netlist in run 031. The timed runs therefore say nothing about
metastability, which rests on the synchronizers' design and the sign-off's
crossing check.

Release 1.7
-----------

Release 1.7 is a new layout with the minimum score register and three
repairs in the RTL (kmc_engine plan, sections Minimum score, Self-test and
test port timing, and Count bank drain order). Its netlist, chain order and
clock gates are new, so production-test patterns must be generated again
from release 1.7's netlist and chain order. What changes for test:

* The sixteen chains hold 467 or 468 scan flops each, with 12 lockup
  latches, and the eleven minimum score flops are scan flops of the chains
  like every other core register.
* The TAP takes the instruction, and asks for snapshots and the
  self-test, at the falling edge of ``tck`` in Update-IR and Update-DR. The
  procedures above hold unchanged, and the wait of 131 ``tck`` cycles keeps
  one spare cycle.
* A self-test asked for within a read takes the rest of that read first,
  also with the run bit clear, so the tester must offer the remaining beats
  or end the read before MBIST_START.
