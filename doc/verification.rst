kmc_engine verification
=======================

The top-level testbench ``kmc_engine_tb`` (``tb/``) was written from kmc_engine
interface alone, by someone other than the RTL's author. It drives every port
of one ``kmc_engine``, named ``dut``, as a host would, and checks everything
the engine returns against the specification and against the expected
results of the reference model in ``tests/cases/``. It never looks inside the
design, overrides no parameter, uses no DPI and writes no file. A run is
chosen by plusargs, and it ends with the line ``BENCH PASS`` only when no
check has failed.

The bench is built of three parts around the design:

- ``kmc_ring_host`` drives ``ring_clk``, ``ring_rst_n`` and the ring input,
  sends frames, repeats refused commands and fetches register reads. Its
  monitor checks every word that leaves the engine.
- ``kmc_tap_host`` drives ``tck``, ``trst_n``, ``tms`` and ``tdi``, keeps its
  own model of the IEEE 1149.1 controller and samples ``tdo`` on the rising
  edge of ``tck``.
- The top drives ``clk`` and ``rst_n``, sends the beats of a case on the read
  stream, takes results with a chosen back-pressure and compares each one.

Each host runs its timed work in one process and takes requests from the
runs. This keeps the bench small when Verilator builds it, which copies a
timed task into every place that calls it. For the same reason the top runs
overlapping resets in a reset process of its own, and the power-on steps and
each run's body have processes of their own. No large process holds a
``fork``, because Verilator splits a large process into functions and can
then lose the join of a fork that falls across two of them.

Clocks and resets
-----------------

The three clocks run at their real periods in every run. Their phases come
from the run's seed (``+seed=N``, 1 when not given), so each entry of the
bench's plusargs runs with other phases, and the run prints them on its
second line. No two edges of different clocks ever meet. Inputs change a
little after the edge that last sampled them.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - first rising edge
     - inputs driven
   * - ``clk``
     - from ``+period_ns`` (1.0 ns)
     - 0.1 to 0.9 ns
     - 0.1 ns after a rising edge
   * - ``ring_clk``
     - 10 ns
     - 0.5 to 9.5 ns, at least 0.1 ns from a ``clk`` edge
     - 1 ns after a rising edge
   * - ``tck``
     - 20 ns
     - 0.5 to 19.5 ns, at least 0.1 ns from a ``clk`` edge and 0.5 ns
       from a ``ring_clk`` edge
     - 2 ns after a falling edge

All three resets are low from time zero and are released one after the
other. In the runs that reset in mid-traffic, each reset lasts exactly its
minimum length from the Resets table of kmc_engine interface, and all three
are asserted and released between clock edges. ``rst_n`` is moved by 0.3 ns
when it would fall or rise within 0.05 ns of a ``clk`` edge, and ``trst_n``
by 0.6 ns when within 0.3 ns of a ``tck`` edge. ``ring_rst_n`` falls 1.5 to
9 ns after a rising edge of ``ring_clk`` (the seed sets the offset, and each
pulse adds up to 0.5 ns more) and rises exactly 40 ns later, so it is
sampled low at exactly four edges.

Start of every run
------------------

Every run begins the same way:

1. Power-on reset of all three domains.
2. A read of the state register timed so that its last word arrives about
   30 ns after ``rst_n`` rises. It must be refused, because the count tables
   are being cleared.
3. The read is repeated until it is taken. The state register must then show
   the engine idle, with clearing, self-test and run clear. The
   identification, control and results registers and the TAP's IDCODE
   (selected by ``trst_n``) are checked.
4. MBIST_START over the TAP, then MBIST_STATUS until the test has ended.
   The first poll must show the test pending or running, and the last must
   show it done with all fourteen pass bits set and a cycle count from 2,559
   to 3,999. Every memory then holds zeros.
5. Only the nonzero buckets and parent words of the case are written over
   the ring, then the run bit is set.

An entry of the bench's plusargs can name several tests, which run in turn
in one simulation (``+test=tap,tap_update``). Each test ends with the
end-of-run checks. Before each later test, ``rst_n`` and ``trst_n`` are
pulsed at their minimum lengths, the back-pressure, read gaps and ``tck``
period go back to their defaults, and steps 3 to 5 are repeated with that
test's case, so it meets the engine as it would at the start of a run of its
own. Every test keeps its own checks and bounds. A failure line names the
test in which it fell (``BENCH FAIL at 152076.344 ns in tap_update: ...``),
and a failure in any test fails the entry. ``+case``, where given, lists the
cases in the order of the tests.

Checks in every run
-------------------

These checks are always on. Any failure prints ``BENCH FAIL`` with the time
and the reason, and a run stops after 20 of them.

.. list-table::
   :header-rows: 1

   * - port
     - check
   * - result stream
     - Every result equals the next expected one, in order. A result with no
       read outstanding fails. ``res_valid`` and ``res_data`` hold while
       ``res_ready`` is low (an assertion).
   * - read stream
     - The bench holds each beat until it is taken (an assertion on the
       bench itself). ``rd_ready`` and ``res_valid`` are low from the third
       rising edge of ``clk`` after ``rst_n`` falls, and ``rd_ready`` stays
       low for the two edges and the 64-cycle clear after it rises.
   * - ring
     - Each word leaves exactly one ``ring_clk`` cycle after it entered. A
       header leaves with its hop count one lower. A frame for this engine
       with a write or read gets exactly one of reply bits 0 and 1, and a
       fetch may change only data word 0 and reply bit 2. Every other bit,
       word and frame passes unchanged, and no word leaves where none is due.
   * - ring reset
     - Words sampled from the third edge after ``ring_rst_n`` falls to the
       second edge after it rises are dropped, and ``ring_out_valid`` is low
       for them.
   * - TAP
     - ``tdo`` changes only at a falling edge of ``tck`` (or when ``trst_n``
       is asserted), and is low outside Shift-DR and Shift-IR. Every
       instruction scan captures 0b0001.
   * - after reset
     - No control output (``rd_ready``, ``res_valid``, ``ring_out_valid``,
       ``tdo``) is unknown, which only a four-state simulation can show.
   * - end of each test
     - No result is missing or extra after 200 idle cycles, the results
       register equals the results counted since ``rst_n``, and the state
       register shows the engine idle.

A STATUS or MBIST_STATUS snapshot is sampled somewhere between the update
that asks for it and the Capture-DR that loads it. The bench records what the
ports showed in that window, so each field of STATUS must match a value seen
there, and the two counts must lie between their values at its two ends.

Runs
----

The sign-off runs the twelve entries of the bench's plusargs in
``design.json``, and ``make bench`` runs the same list. The cases are those
of Test cases.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15

   * - plusargs
     - what the run does and checks
     - covers
   * - ``+test=workload +case=workload +seed=2``
     - Every read of the workload back to back with ``res_ready`` high.
       Prints ``FIGURE cycles_per_read N``, the average over the middle
       three quarters of the results rounded up, and fails above 50. It also
       prints ``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns``, the
       bounds of that window, for the power workload. After the drain the
       bucket words in which case peak differs are written, and its reads
       go back to back with ``res_ready`` high. The run prints the peak
       window (``FIGURE peak_from_ns``, ``FIGURE peak_to_ns``) and its
       figures ``peak_probe_share`` and ``peak_walk_share``, and fails when
       ``peak_probe_share`` is below 85 (see Peak window).
     - throughput, R1, S1, S6, peak load
   * - ``+test=conflicts,turns +seed=3``
     - Test conflicts: five taxa in one count bank, results compared in
       order. The last reads hit eight taxa of one count bank in shuffled
       order, so the bank's buffer fills and the lane hit queues back up
       four deep and more. Then test turns: the reads of case turns back to
       back with ``res_ready`` high. Every read hits five taxa of count bank
       0 in turn. Prints ``FIGURE turns_cycles_per_read N``, the cycles a
       read between the first beats of reads 40 and 149 rounded up, and
       fails above 50. Conflicts only compares results, and turns times its
       reads against each other, so neither check depends on what ran
       before it.
     - R1, throughput
   * - ``+test=walks +seed=4``
     - Cases walks and then malformed (a self-test between them clears the
       first case's tables): ties, lowest common ancestors, walks finishing
       together, malformed tables. Then case walkbank_long back to back with
       ``res_ready`` high, 120 reads of 150 bases whose hits fall on five
       leaves with every path in count bank 0. Prints ``FIGURE
       walkbank_cycles_per_read N``, measured as the workload's figure, and
       fails above 50.
     - R7, S3, throughput
   * - ``+test=short +case=short +seed=5``
     - Reads of 0, 1, 30, 31, 32 and 34 bases among normal reads, with light
       random back-pressure.
     - R4
   * - ``+test=overflow +seed=6``
     - Cases overflow, overflow_clear and saturate. After case overflow only
       the bucket words in which overflow_clear differs are written. Its
       reads set a filling read against a whole-side clear: an overflowed
       read followed at once by reads of 150 bases, the second of which
       fills the overflowed side while it is cleared, then a second
       overflowed read followed by a read of 1,000 bases whose hits fill the
       other side during that clear. Next, an overflowed read's result is
       held while a read with no base and one of 150 bases are offered, and
       the state register must show the engine not idle. Last, a state read
       sent as soon as an overflowed result has left must show the engine
       idle, with clearing and self-test clear.
     - S2, M4
   * - ``+test=backpressure +seed=7``
     - Cases misses and walkbank, with gaps in 30% of the read cycles,
       ``res_ready`` high in 35% of cycles and stalls of 200 to 1,200 cycles
       that fill the result queue.
     - S1, S6
   * - ``+test=ring +seed=8``
     - While reads run: register reads, a reload of every table word sent as
       soon as the last is taken (so commands are refused and repeated),
       frames for other engines (hop counts 1, 2, 128, 255) and commands 0
       and 4 to 15 that must not act, frames cut by a gap or by a new header,
       stray words, writes to read-only, unused and aliased addresses
       (``0x0001_0001``, ``0x0001_1000`` and up, ``0x8000_2000``), the run bit
       cleared (no beat may be taken) and set again, and a read left in the
       fetch buffer for exactly one fetch. A parent-table write is sent with
       ``res_ready`` held low for 3,000 cycles, so the result queue is full,
       no walk can finish and the write waits in the core. ``ring_rst_n``
       then resets the ring side, and the first frame allowed after it
       writes 0 to the control register, followed at once by a read of it.
       Either may be refused. Once ``res_ready`` is released, an accepted
       write must have cleared the run bit and an accepted read must fetch
       the value the write left, and the control and state registers are
       read back.
     - S3, S4
   * - ``+test=resets +seed=9``
     - Each reset alone in traffic at its minimum length, then each pair
       and all three, where each reset of a group falls at a random time up
       to 30 ns after the group starts. The seed sets the read gaps (up to
       20%), the back-pressure (``res_ready`` high in 60 to 100% of
       cycles), the first read, how many results have left and whether the
       fetch buffer is full when a reset comes, and the reset's offset. Every
       reset is followed at once by an access of its own domain: a beat offered
       from the first cycle after ``rst_n``, a fetch whose first word is
       sampled at the third edge after ``ring_rst_n`` rises, and a TAP scan
       from the first falling edge of ``tck`` after ``trst_n``. After ``rst_n``
       the results before it must have been right, a fetch during it must still
       answer, the run bit is set again and the reads are sent again, and
       MBIST_STATUS must show done clear. The last command
       before ``rst_n`` writes an empty bucket with slots that are not
       valid, whose data read as a parent word would make the taxa that
       most later reads report their own parents, and the tables are not
       loaded again, so a parent write made after the reset shows in the
       results. ``ring_rst_n`` cuts a write to the control register that
       must not act, clears the fetch buffer, and the first frame allowed
       after it must work, while classification goes on. ``trst_n`` in
       Run-Test/Idle and in Shift-DR must bring back IDCODE. After a group,
       every result must match the model, the fetch buffer must be empty if
       ``ring_rst_n`` took part, and the state register must show the run
       bit set.
     - R2, S4
   * - ``+test=handshake +seed=10``
     - Each reset in turn and then all three at once, asserted at ten ring
       cycle offsets across a read command (from three cycles before its
       last word is sampled to six after, which spans the whole four-phase
       handshake), at twelve half-cycle offsets of ``tck`` after the update
       that asks for a STATUS snapshot (up to 116 ns, past the end of its
       handshake) and at eight after the update that asks for a self-test,
       the first four just after an edge. Where ``rst_n`` takes part, the
       ring cycles in which the core takes the request and sees it fall,
       and the half cycles in which the core takes the snapshot request and
       drops its acknowledge, are also swept in steps of one ``clk`` cycle.
       Before each ring and snapshot point the seed may start up to four
       reads with random back-pressure, and sets the run bit for the ring
       points. Each reset is followed at once by an access of its own
       domain, as in the resets run. After each, the next ring read (and
       IDCODE scan where ``trst_n`` took part) must give the right
       answers. A read accepted before ``rst_n`` must still
       be fetched, a refused one must leave the buffer empty. A fresh
       snapshot must show the run bit written after the reset. A self-test
       asked for must run unless ``rst_n`` cleared it or ``trst_n`` fell
       within one ``tck`` cycle of the update, and after either the next
       request must run. The run ends with reads against the zeroed
       tables, which must all miss.
     - R2, S4
   * - ``+test=tap,tap_update +seed=11``
     - Test tap: IDCODE after Test-Logic-Reset by ``tms`` and by
       ``trst_n``, a 64-bit IDCODE scan (the shifted-in word must come out
       behind it), scans through Pause-IR and Pause-DR, BYPASS on 0b1111
       and on all eleven unlisted codes, MBIST_STATUS of the self-test at
       bring-up, STATUS with the
       ports held still (results waiting, run bit clear, engine idle), where
       every field is exact, a Capture-DR with no update since Update-IR
       (which must still show the run bit that the ring cleared after the
       update) and the Update-DR after it, and eight snapshots while reads
       run. Then test tap_update: MBIST_START with the engine idle and the
       run bit set, five times at ``tck`` 10 MHz and three times each at 25
       and 50 MHz. Each time a write of the minimum score has its reply
       edge R 40 to 50, 50 to 60, 60 to 70 or 70 to 80 ns after the falling
       edge of ``tck`` in Update-IR, and ``ring_rst_n`` is asserted for 40
       ns 500 cycles into the self-test. A write accepted there must not
       wait for the self-test, so the register read after it must hold the last
       accepted value. ``rd_ready`` must fall within 6 ``clk`` cycles of
       that falling edge. Last, ``tck`` stops at 0 for 20 us just after the
       falling edge in Update-IR. ``rd_ready`` must fall within the same
       bound, the self-test must end while ``tck`` is stopped (a ring read of the
       state register), and MBIST_STATUS is read once ``tck`` runs again.
       Test tap_update sets the TAP host's period and stop, and every other
       test keeps ``tck`` at 50 MHz without a stop.
     - test access, self-test
   * - ``+test=bist,bist_run_clear +seed=12``
     - Test bist: MBIST_START between the beats of a read, and a second
       start while the first is pending. The read must finish, no later beat
       may be taken while the self-test is pending, ring reads are refused,
       and only one self-test runs. The read held at the port is then classified against the
       zeroed tables. The tables are reloaded and reads classified again.
       Then MBIST_START with ``res_ready`` held low. The self-test must stay
       pending while results wait and must still be running 300 cycles after
       they are released. Prints ``FIGURE bist_cycles N``, the cycle field of
       the self-test at bring-up. Then test bist_run_clear with case
       saturate. The first beat of its read of 400 bases (seven beats) is
       taken and the run bit is cleared. From 6 cycles after the write's
       reply the second beat is offered, and it must not be taken before
       MBIST_START, which is loaded 20 cycles later. After 500 cycles MBIST_STATUS must show the self-test pending
       and a write of the run bit must be refused. The rest of the read is
       offered with the run bit still clear. Each beat must be taken within
       1,000 cycles, the result must match the model and leave within 20,000
       cycles, and the first beat of the next read, offered at once, must
       not be taken while the run bit is clear. Ring writes must be refused
       until the self-test ends, which must come within 4,300 cycles of the
       result leaving (March C- in under 4,000, the drain of 100 and two
       ring frames), and MBIST_STATUS must show every memory passing. The
       tables are loaded again, the run bit is set, and the waiting read
       must be classified.
     - R3, S4, self-test
   * - ``+test=random +case=random +seed=1``
     - Gaps, random back-pressure with long stalls, and the whole table
       written again in the middle. The fields that the engine must ignore
       are random: ``rd_tag`` and ``rd_bases`` on beats other than the last,
       bases past the end of the last beat, values of ``rd_bases`` above 64,
       and every field while ``rd_valid`` is low.
     - S1
   * - every run
     - The checks of the previous section, and the RTL's own latency
       assertions.
     - R6

A read that meets tables cleared by the self-test must come out unclassified
with no hits, and the bench writes that result itself from the read's
length. Everywhere else the expected result is the model's.

Peak window
-----------

The static drop limit is judged at 1.25 times the peak load, all lanes
hitting and both walkers busy (kmc_engine plan, section Budgets). The five
lanes share four table banks, each of which serves one probe a cycle, so no
more than four lanes probe, and hit, in any one cycle. The peak that the
engine can reach is therefore four hitting probes in every cycle with the
walkers at work, and case peak is built for it:

- Reads 0 to 39 repeat a unit of 64 bases whose k-mers fall on the four
  banks in equal shares, so the lane windows always hold a probe for every
  bank. Each read is 780 to 820 bases and counts 32 taxa of path length
  seven and eight, eight in each count bank.
- The 32 walks of a read fit in the fill of the next one (about 196
  cycles), so the fill and not the walks sets the pace.
- Read 40 hits four taxa of path length two, so its result leaves soon
  after its last probe and the window ends close to the lanes' last busy
  cycle.

The bench derives its figures from the ports and the case files alone:

- The window runs from the edge that takes the first beat of read 4 to the
  edge that takes the last result, so every probe and walk of reads 4 to 40
  falls inside it. With C cycles in the window and K k-mers in those reads,
  taken from the expected result words, which must show every k-mer hit,
  at least K - 3C cycles have four probes. ``peak_probe_share`` is
  (K - 3C) / C in percent.
- A walk that visits d taxa climbs d - 1 levels at two cycles a level.
  ``walks.hex`` gives the walks and the visited taxa of each read, so
  ``peak_walk_share``, 2 x (sum of d - 1) / 4C in percent, is a lower bound
  on the use of the four walk slots. It is printed and not judged, since it
  cannot show that both walkers work at once.

At seed 2 the window covers 7,272 cycles from 100,930 to 108,201 ns. The
probe share reads 89 at seeds 1, 2, 3, 7 and 21. One cycle more a read
lowers it by about two points, so the limit of 85 leaves about two cycles a
read, and a fill at the 3.5 probes a cycle of random k-mers would read
about 50.

``make bench-monitor`` counts the same cycles inside the RTL:

.. list-table::
   :header-rows: 1

   * - window
     - cycles
     - probes
     - four probes
     - both walkers busy
     - all four walk slots
   * - steady (workload)
     - 3,812
     - 10,677
     - 39%
     - 50%
     - 37%
   * - peak (bench bound)
     - 7,272
     - 28,355 or more
     - 89% or more
     - not bounded
     - 52% or more of the slot cycles
   * - peak (inside)
     - 7,272
     - 28,384
     - 91%
     - 83%
     - 63%

No cycle has all five lanes hitting, so a share of such cycles would read
0 in every window.

Choices where the specification is open
---------------------------------------

- A fetch whose buffer is empty may leave data word 0 as it came or change
  it. Reply bits 1 and 0 of a fetch must pass unchanged, since only writes
  and reads are taken or refused.
- After a self-test the bench does not rely on the run bit. It reads the
  control register and sets the bit again if it is clear.
- A read that is left in the fetch buffer is fetched before the next read
  is sent, so a fetch never meets an older word.
- A snapshot's tag field may be the tag of any beat taken near it, since
  ``rd_tag`` may differ on beats other than the last. Before any beat after
  ``rst_n`` it may also be 0.
- Outside the ring run the bench waits 3 idle ring cycles after each
  accepted write, because the engine refuses commands for a while after a
  write (kmc_engine integration notes, section Register ring). The ring run
  sends each write as soon as the last is taken, so that commands are
  refused and repeated.
- A beat on the port when ``rst_n`` falls may be replaced while the reset
  is asserted. The bench holds each beat from the first ``clk`` edge that
  samples ``rst_n`` high until the beat is taken.
- The engine may hold ``rd_ready`` low for any number of cycles, so around
  the whole-side clears of the overflow run the bench requires only that
  every beat is taken within 50,000 cycles and every result arrives within
  20,000.
- Whether a read waiting for room in the result queue still counts as a
  running walk is left open, so the ring run does not require the commands
  that follow its held parent write to be refused. It requires every
  accepted one to act.

Running
-------

``make bench`` builds the bench with the simulator in two states, runs all
twelve entries four at a time and then checks that a copy of the workload
case with one expected result changed fails on that result.
``make bench-four-state`` runs the twelve entries in four states. The
commands are in ``tools/bench.mk``. Logs and verdicts go to
``build/kmc_engine/bench/``.

``make bench-gates`` builds the bench again with ``tb/kmc_gate_monitor.sv``
bound into the memory models and the clock gate cell, and runs every entry.
The checkers hold each memory port and unit clock to kmc_engine interface,
section Clock gating, and the first run must print their census (22 memory
ports and 26 clock gate cells). Four changed copies of the RTL must then
fail on a checker: a count memory's read enable tied high at its pin, the
self-test sequencer's gate enable tied high, the same enable also open
while reads are in the engine, and a count memory's write gate test enable
tied high. The sign-off's bench may not reach inside the design, so this
build is no part of it.

``make bench-monitor`` builds the bench with ``tests/kmc_peak_monitor.sv``
bound into the RTL and runs the workload entry and the overflow entry. The
monitor is no part of the sign-off's bench. It reports the probes and walk
slots of the steady and peak windows (see Peak window) and lists every
whole-side clear with the hits taken during it on either side.

Other checks
------------

Each of these runs on the design, which must pass, and then on a broken
copy, which must fail with the fault that was put in.

.. list-table::
   :header-rows: 1

   * - check
     - what it checks
     - broken copy
   * - ``make check-layout``
     - floorplan utilization and aspect ratio, memory columns and
       orientations, pins, layers, and the scan chains of the placed layout
       (balance, coverage, lockup latches, ends and the chain order file)
     - T0 turned the wrong way
   * - ``make check-constraints``
     - each mode's constraints on the placed design: no unconstrained
       endpoint, no register with no clock or two, no loop, no constraint
       that matches nothing
     - a false path to a pin that does not exist
   * - equivalence of the placed netlist (``tools/checks.mk``)
     - the placed netlist is equivalent to the RTL
     - one inverter of the ring node turned into a buffer
   * - ``make xcheck``
     - four-state simulation of the RTL and the placed netlist. After all
       three resets at their minimum lengths and the count-table clear, no
       control output is unknown
     - the result queue's fill count left without its reset
   * - ``make scan-shift``
     - random bits shifted through all sixteen chains of the placed netlist
       come out in order
     - the last two flops of chain 0 swapped in the chain file
   * - ``make bench-gates``
     - every bench entry with the clock-gating checkers
     - four changed RTL copies (see Running)
   * - ``make mbist-proofs``
     - k-induction proofs that mutants 13 and 91 of the self-test sequencer
       equal the original at its ports
     - a planted fault in each copy, and the proof of mutant 13 without
       each of its two assumptions
   * - ``make mutant-proofs``
     - k-induction proofs that mutant 8 equals the read tracker and mutant
       96 the probe front at their ports
     - the tracker without the credit bound, and the probe front with the
       valid bit of lane 4 inverted

``make ci`` runs these with the model's tests, the flow through placement,
the early sign-off and the sign-off's lock, design, bench, coverage and
mutants checks, and prints the pass and fail counts.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more
in control logic, and counts one as caught when a run of the bench fails or
hangs. Its bench sees only the ports. In run 028 it caught 26 of 30 and 17
of 20 (its bars are 26 and 14). Control mutant 109 is caught since case
malformed_wide was added to the walks run. The seven that survive in its
count are answered outside it:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no run of the bench fails
     - answer
   * - 8
     - bit 7 of a read's outstanding count held at 0
     - the credits of the probe path keep at most 65 k-mers of one read in
       flight on a side, so the count never reaches 128
     - ``make mutant-proofs``: equal at the read tracker's ports while at
       most 65 k-mers a side are in flight. Without the bound the proof
       fails at step 3
   * - 11
     - a count memory's read enable held high at its pin
     - the read clock pulses only with an access, so the memory does
       nothing more
     - ``make bench-gates``: the enable must be high exactly when the clock
       pulses
   * - 13
     - the self-test sequencer's gate enable held high
     - the sequencer's state and outputs do not change while it idles
     - ``make bench-gates``: the sequencer's clock runs outside its window.
       ``make mbist-proofs``: equal at the sequencer's ports under a reset
       of two cycles or more, with an operation's fields compared only
       when it is valid
   * - 23
     - a count memory's write gate test enable held high
     - the write clock runs in idle cycles with the enable low
     - ``make bench-gates``: the write clock must pulse only with an access
   * - 91
     - ``!issuing`` held at 1 in the sequencer's end of a run
     - the end of a run is reached only with ``issuing`` low
     - ``make mbist-proofs``: equal at the sequencer's ports from any
       common start
   * - 94
     - the count bank's bypass blocked when the update two stages ahead has
       the same taxon
     - the hit lands one cycle later (edge 11 of the 12 allowed) and some
       results leave in other cycles, all within the specification
     - none: no test written from the specification can catch it, and it
       stays in ``signoff/pending``
   * - 96
     - the k-mer register of extractor lane 4 loaded at every step
     - the matcher reads lane 4's entry only where it is valid
     - ``make mutant-proofs``: the probe front (extractor, hashes and
       crossbar) equals the original at its ports from any common state.
       A planted fault, the valid bit of lane 4 inverted, fails at step 1
       on an invariant of the proof

The changed copies of ``make bench-gates`` change the module, so every
instance of it, while mutants 11 and 23 change one instance each. The
checkers watch every port, but no run has been shown to access the one
count bank of each mutant. Mutant 96's planted fault is refuted on an
invariant that links the two copies, not on a port. Mutant 13's proof
assumes a reset of at least two cycles, because a one-cycle reset that
meets a finished drain leaves ``issuing`` set behind the closed gate. The
specified reset of 40 ns is over 40 cycles, so this is not reachable.

The sign-off's count stays 26 of 30 and 17 of 20, because the checkers that
catch 11, 13 and 23 may not be in its bench. The table below is generated
from the mutant list of run 028 (``make mutant-table``).

.. include:: mutants.rst

Status
------

Tests bist_run_clear, tap_update and turns check three faults of the RTL
of release 1.6, and each fails on it. They run second in the entries
``+test=bist,bist_run_clear``, ``+test=tap,tap_update`` and
``+test=conflicts,turns``, whose first tests pass, so these three entries
fail on that RTL and the nine others pass. In bist_run_clear the second
beat of the open read is never taken, MBIST_STATUS stays pending and the
run bit cannot be written, so the engine hangs. In tap_update ``rd_ready``
falls about 57 cycles after the update at 10 MHz, 24 at 25 MHz and 13 at
50 MHz, writes accepted with R 56.2 and 66.2 ns after the update wait for
the self-test and are lost in ``ring_rst_n``, and with ``tck`` stopped no
self-test starts. Case turns runs at 56.2 cycles a read.

On release 1.7's RTL all twelve entries pass. In run 038 the sign-off's
bench check passed 17 of 17 items, coverage 99.2% of lines (1,121 of 1,130)
and 98.2% of branches (491 of 500), the mutant check 26 of 30 and 17 of 20,
and gate-level simulation 24 of 24 on the synthesized and routed netlists.
Case turns runs at 36 cycles a read there. The mutant check of run 036 had
caught 25 of 30, because mutant 24 (the run bit held at 1 in front of the
read port beside a pending self-test) survived, and bist_run_clear then
gained its check that the second beat waits while the run bit is clear. The
notes below are older and are kept for their causes.

All twelve runs pass in the sign-off's bench check on the current RTL, which
includes the two-edge reset synchronizers and the ``trst_n`` window of
kmc_engine interface, section Resets. The workload gives 44 cycles a read,
case walkbank_long 49 cycles a read against the 50 of kmc_engine interface,
section Throughput and latency, and the self-test 2,561 cycles. The twelve
runs take about 21 s of simulation in the sign-off's Verilator build.

- Every count read of walkbank_long's walks goes to count bank 0, which
  serves one a cycle, so each read needs at least 40 cycles of that bank
  for its five paths of eight taxa. The case first read 52 cycles a read,
  because a walked side went to the next read only after its candidate
  clear. With the side released as its result leaves it reads 49 at seeds
  1 to 6 (run 016). The margin is one cycle.
- The ring run's held parent write catches the ring bridge mutant that
  lets a command in while the core still holds a command from before
  ``ring_rst_n``. The accepted write is then lost and the read fetches the
  run bit set.

- The resets and handshake runs had failed in the first whole sign-off
  (run 008). The specification then gave the two-edge delay of the reset
  synchronizers on both edges and the window in which ``trst_n`` may drop a
  snapshot or self-test request, and the bench follows both.
- The RTL's assertions are disabled while the synchronized reset is
  unknown, since 43 of them fired at the first ``clk`` edge in four states.
  The four-state bench runs have not been recorded since.
- The equivalence check, ``make xcheck`` and ``make scan-shift`` passed,
  and failed on their broken copies, in ``make ci`` from a clean checkout of
  commit 2a9a54f (9 passed, 0 failed, seven minutes); ``make
  scan-shift-final`` passed on the routed netlist of run 012.
- In the whole sign-off of run 012 the bench, gate-level simulation (24
  items, synthesized and final netlists from three random starts and all
  ones) and coverage pass. The mutant check catches 24 of 30 over all
  modules against 26 and 16 of 20 in control logic (runs/010), and stays
  open.
- Against a port stub every run fails within its first microsecond of
  simulated time. Against a behavioural engine written for the purpose and
  never committed, all twelve pass, and each of four faults put into it (a
  wrong hit count, ``rd_ready`` high in reset, ``res_data`` changing while
  held, and a read every 92 cycles) fails the runs meant to catch it.

- Review row M4 is now simulated in the overflow run. All of its results
  match the model, and the state register reads as required. The monitor
  shows the three clears that the case aims at: 120 hits of the next read
  taken on the side being cleared (twice, once with the overflowed result
  held at the port) and 135 hits of the 1,000-base read taken on the other
  side during a clear. Whether the last state read is sampled inside its
  clear cannot be seen at the ports and was not measured.
- Case peak adds 19 us of simulated time to the workload run (93 bucket
  writes and 41 reads), and case overflow_clear about 35 us to the overflow
  run, most of it its 273 bucket writes. The sign-off's bench check passed
  all 17 items in 30 s with the build, on a machine shared with other work,
  where the twelve runs took 2.8 to 9.2 s each.

Coverage passes its bars, and the mutant figures are in runs/010. The bench
ran on the synthesized and routed netlists in the sign-off's gate-level
check of run 012. Each run now has its own seed, which also sets the clock
phases. The ring, resets, handshake, tap, bist, conflicts, backpressure and
overflow runs have also passed with seed 21, and the resets, handshake and
tap runs with seed 22.
