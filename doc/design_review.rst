kmc_engine design review
========================

The plan was reviewed twice by engineers who had no part in it, working from
the requirements and the plan alone. They worked concrete cases through it
by hand and recomputed its budgets. Rows R1
to R10 come from the first review and rows S1 to S6 from the second. Every
fix is in the plan (kmc_engine plan) or in kmc_engine interface.

Tests are the testbench runs, named by their plusargs, and the flow's and
sign-off's checks. A row is closed only when its covering runs have passed.
The bench runs passed on the current RTL in the sign-off's bench check,
which runs all twelve.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 22 18 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A probe's count bank is known only after compare. Credits for
       four-entry count buffers would have to be held in every bank, which
       allows 4 probes over a 5-cycle loop, 0.8 a cycle, and 150 cycles for
       a 150-base read. Without them, five taxa in one count bank overflow a
       four-entry buffer and a hit is lost.
     - serious
     - A hit queue of six entries behind each compare unit, and a lane
       sends a probe only with a credit for its own queue. Count banks pull
       from the queues. Coalescing buffers of six entries, matched on side
       and taxon.
     - workload (FIGURE cycles_per_read), conflicts (five taxa in one count
       bank), both checked hit for hit against the model
     - Closed. workload (44 cycles a read) and conflicts pass in the
       sign-off's bench check.
   * - R2
     - After ``rst_n`` in mid-traffic the count memories keep old counts. A
       taxon that reads a stale nonzero count is never made a candidate and
       inflates the paths through it. At power-up the counts are unknown,
       and so then are the zero test and ``res_valid``.
     - serious
     - Both count tables are cleared whole (64 cycles) after ``rst_n``, with
       ``rd_ready`` low.
     - resets (reset in mid-traffic, a beat offered in the first cycle
       after), the four-state reset simulation
     - Closed. resets passes in the sign-off's bench check. ``make xcheck``
       passed on the RTL and the placed netlist at the commit that added it,
       before the last reset synchronizer change.
   * - R3
     - MBIST_START arrives after the first beat of a three-beat read.
       Holding ``rd_ready`` low then blocks the rest of the read, the engine
       never drains, the test never starts and the engine hangs.
     - serious
     - The start lets the read on the port finish, then holds ``rd_ready``
       low and drains, which needs ``res_ready``.
     - bist (a start between beats, and a start with ``res_ready`` low that
       is later released)
     - Closed. bist passes in the sign-off's bench check (2,561 cycles).
   * - R4
     - A read shorter than 31 bases gets no extractor cycle, so no result
       leaves for it and every later result carries the wrong tag.
     - serious
     - Every read takes at least one extractor cycle, and a read with no
       k-mer gets an unclassified result in its place.
     - short (reads of 1, 30, 31 and 32 bases among normal reads)
     - Closed. short passes in the sign-off's bench check.
   * - R5
     - M9 only under the bump columns gives one strap per net every 50 to
       100 um. Rows in the narrow channels between macros reach no strap,
       elsewhere the rails alone drop about 21 mV against 18.9 mV, and
       copies placed differently under the array miss their bumps.
     - serious
     - Uniform M9 and M8 pairs at about 10 um pitch, via stacks at every
       rail crossing, and bumps on straps of their own net wherever a copy
       sits.
     - grid check at each placement, the sign-off command's ir check, the
       project's drop analysis
     - Closed. The grid builds with no floating rail or cell and a bump
       lands on straps of its own net at any alignment. With the memory
       clock gates (run 016) and M9 pairs every 4.8 um with two M8 pairs in
       every six rail gaps (run 014), the sign-off's ir check reads 1.59% on
       VDD and 2.55% on VSS (run 017), against 3%.
   * - R6
     - The latency table counted the table read in the request cycle.
       Counted by clock edges, a hit landed at edge 11 or 12 with no stage
       in reserve.
     - minor
     - Hash in one stage, request register driving the macro pins, queues
       bypassed when empty. A hit lands at edge 10.
     - RTL latency assertions in every run, placed timing of the paths that
       might need a wire stage
     - Closed. The assertions hold in every run of the sign-off's bench check.
       No wire stage was needed, and routed setup slack is +47.2 ps in every
       mode and corner (run 008).
   * - R7
     - Walks on the two walkers finish in the same cycle, and a best
       register that takes one update a cycle loses one of them, with its
       heavier path or its tie.
     - minor
     - The two finished walks are merged by the same rule in front of the
       register.
     - walks (equal-depth walks finishing together, with a tie and with
       different scores)
     - Closed. walks passes in the sign-off's bench check.
   * - R8
     - The starting utilization was taken on a cell area that includes scan,
       the clock tree and repair, none of which exist at the floorplan (49%
       instead of 53%). The 1.6:1 ratio was put on the core, so the die
       margins broke it.
     - minor
     - Utilization counts the floorplanned netlist after the scan swap and
       the macros over the core. The die is the 1.6:1 rectangle.
     - the flow's floorplan check (utilization, aspect ratio)
     - Closed. The floorplan read 52.8% and 1.6:1 (commit "Constraints by mode
       and the flow through detailed placement"), and ``make check-layout``
       checks both.
   * - R9
     - The early memory clock shrinks at FF (about 26 ps against 43 ps at
       SS) while the memories' hold stays 50 ps plus derate, and the HB
       delay cells are on the stock don't-use list.
     - minor
     - The hold buffers are freed for hold repair alone, and each run
       record counts them.
     - hold slack at FF on the memory pins and the hold buffer count, in
       each run record
     - Closed. Hold slack is +9.4 ps or more at every endpoint, memory pins
       included, in every mode at SS and FF (run 008). The routed layout has
       1,044 hold buffers (run 007).
   * - R10
     - Words cross a macro on M6 alone (M5 and M7 are vertical), and the
       ancestor loop spans the 40 um between the parent memory's data and
       address pins.
     - minor
     - Plan corrected. Each walker stands along its parent copy's pin edge.
     - congestion map at global placement over T1 and T2, placed timing of
       the ancestor loop
     - Closed. Global routing ends with no overflow and routed setup slack is
       +47.2 ps, the ancestor loop included (run 008). The congestion map over
       T1 and T2 is not recorded.
   * - S1
     - Probes of different reads pass each other in the lane windows, so
       counts of two reads mix, or a read is walked before its last hits
       land, or the engine hangs waiting for them.
     - serious
     - A read enters the lanes only once the walks of its side's last read
       have ended and that result has left, and the count banks hold its
       updates until the side's clear is done (row M4). Sides alternate. A read is walked only after its end mark and
       when all its probes have missed or been written.
     - random, backpressure (misses case) and workload, each checked result
       for result against the model, with the latency assertions on
     - Closed. random, backpressure and workload pass in the sign-off's bench
       check.
   * - S2
     - On candidate overflow the taxa that are dropped depend on timing, so
       the heaviest taxon can be lost.
     - serious
     - On overflow the whole side is scanned and every counted taxon is
       walked. The result is exact.
     - overflow (overflow and saturate cases)
     - Closed. overflow passes in the sign-off's bench check.
   * - S3
     - A parent table write collides with walks on the single-port parent
       memory.
     - serious
     - The write waits until no walk runs and writes both copies in one
       cycle. Walks that would start wait for it.
     - ring (parent writes during traffic), walks
     - Closed. ring and walks pass in the sign-off's bench check.
   * - S4
     - The ring cannot refuse a table load while the core cannot take it,
       so loads are lost without notice.
     - serious
     - The reply word has accepted and refused bits. The target refuses
       while busy, in reset, while clearing and during self-test, and the
       host repeats a refused command.
     - ring, resets (commands during a core reset and the clear after it),
       bist (commands during a self-test), handshake
     - Closed. ring, resets, bist and handshake pass in the sign-off's bench
       check.
   * - S5
     - IR drop is signed off at one alignment of the bump array, while the
       sixteen copies sit at different ones.
     - serious
     - Run the drop analysis at the alignments with the fewest and farthest
       bumps per net, with both polarities of the checkerboard, and size the
       straps for the worst.
     - the project's drop analysis
     - Closed. ``make ir-check`` solves the grid at 1.25 times the steady
       workload's cell power and the specified memory powers, for the
       sign-off's alignment, the one with the fewest and farthest bumps, its
       mirror, and both with the nets swapped. On run 017 every alignment
       passes, worst 2.82% (mirrored, VDD).
   * - S6
     - The walk budget leaves out count-bank conflicts. Five walks of depth 8
       on one count bank take about 56 cycles a read, against 50.
     - serious
     - Count reads of the walks are queued per bank off the climbing loop,
       and their sums are kept apart from the walk slots.
     - backpressure (walkbank case), workload (FIGURE cycles_per_read)
     - Closed. backpressure (walkbank case) and workload pass in the
       sign-off's bench check.
   * - M1
     - The clock advance of the memories was first put on the clock pins of
       their new clock gates. The tree builder builds a latency as skew only
       at real sinks, so it balanced the memories with the registers: the
       advance came out -9.1 to +1.1 ps at SS after routing, against about
       50 ps planned, and every memory input took its whole hold time from
       the data path. The gate and the buffer behind it also add 48 to
       52 ps at SS, so a latency on the gate's pin would need to cover
       them too.
     - serious
     - The latency stays on the macro clock pins, behind the gates, and the
       tree builder carries it back through them.
     - Clock report of the routed layout (advance column), sign-off hold in
       every mode and corner
     - Closed. Advance 41.9 to 47.0 ps at SS and 23.6 to 31.6 ps at FF on
       the routed layout of run 016.
   * - M2
     - The wrapper comments said that scan shift opens the memory clock
       gates. The test enable is ``scan_en`` or ``scan_mode``, so capture
       opens them too.
     - minor
     - Comments corrected.
     - Reading
     - Closed.
   * - M3
     - ``make ir-check`` takes each memory at the specified 1.5 or 0.6 mW,
       so it cannot show what the clock gates save.
     - minor
     - None in the check, whose memory powers are the specification's. The
       run record gives the sign-off's drop, which takes the memories'
       Liberty power with the gated activity.
     - Sign-off ir and power on the routed layout
     - Closed. Run 016 gives both figures.
   * - M4
     - The count side of a walked read now goes to the next read as its
       result leaves, before its candidate clear. An update of the new read
       could read a stale count, or append a candidate that the clear then
       wipes. After an overflow the new read's updates wait for the whole
       64-cycle clear, and the engine can look idle while it runs.
     - minor
     - Each count bank holds every update of a side while that side's clear
       runs (drains and bypass), and RTL assertions check that no fill read
       or write of a side happens during its clear and that nothing of that
       side is buffered or in flight when its clear starts. The clear needs
       nothing that waits on the held entries, so the hold ends within 64
       cycles. A self-test that starts during a clear overrides it, and
       March C- leaves every word zero. The plan's overflow text and the
       interface of ``engine_idle`` say so.
     - All twelve bench runs with the assertions on, walks at 16 seeds,
       overflow and saturate as second cases of the backpressure, short,
       random, ring and bist runs
     - Closed. All passed (run 016). A long read filling the other side
       during a whole-side clear, and a read filling the side being
       cleared, are simulated in the overflow run (case overflow_clear),
       which passes.

   * - G1
     - The inferred gates take the memory gates' test enable, which is high
       whenever ``scan_mode`` is, so every gate is open in capture. A stuck
       enable of a gate (a result queue entry whose upper half never loads)
       then unloads the same values as a good part, and scan cannot find
       it. The multiplexer selects that these enables drove before were
       observed in capture.
     - serious
     - None in the design. Release 1.1 asks for the inferred gates' test
       enable to follow the memory gates' (``scan_en`` or ``scan_mode``), so
       that shift and capture clock every register. The untested enables
       are stated in kmc_engine test for the test team.
     - Scan shift on the placed and routed netlists. From release 1.2,
       ``make capture-check`` and ``make stuck-enables`` on the routed
       netlist of the capture ECO
     - Closed for the register gates by release 1.2 (run 024): the test
       enable is ``scan_en`` alone, capture agrees with operation in all
       7,462 registers, and 651 of the 704 stuck enables of the 352
       register gates are found (none in release 1.1). The 22 memory gates
       stay unobserved by scan (row C5).
   * - G2
     - The gates take the floorplan's cells from 6,302 um2 to about
       5,720 um2, which is 51% of the frozen core, and the layout check
       holds the starting utilization to 53% within one point.
     - serious
     - The outline is sized again at 53% for the gated netlist (die
       225.936 x 141.210 um), the straps and feed points follow it, and
       the abstract is issued again.
     - Layout check in CI, sign-off grid and ir, ``make ir-check``
     - Closed. Run 022: utilization 53.1%, grid and ir pass (2.07% at
       most), ``make ir-check`` 2.49% at the worst alignment.
   * - G3
     - A gate's clock pin is earlier than its registers' by the gate and
       its subtree, which synthesis does not see. An enable with less slack
       than that passes synthesis and fails after the tree, and the read and
       result handshake inputs that now end at gate enables lose the same
       amount of their budget.
     - minor
     - None in synthesis. The timing of every mode and corner includes the
       clock gating checks of the gate cells with the built tree, and the
       port budgets count from the tree, so a late enable or port fails the
       sign-off.
     - Sign-off slack and port checks in all four modes
     - Closed. Run 022 passes both in every mode and corner. The gate
       enables are timed, and the worst setup path is not one of them.
   * - G4
     - Inferred gates behind the walkers' and the self-test sequencer's own
       gates put two gates in series. In the sequencer the inner gates
       never close during a test, so they save nothing, and the registers
       see the reset only if the outer gate opens on it.
     - minor
     - Kept. Both outer gates have ``rst`` in their enable (RTL), the 24
       inner gates are timed in every mode, and with the outer gate closed
       they draw nothing.
     - Sign-off slack in bist mode, the four-state reset check
     - Closed. Both pass in run 022.
   * - G5
     - A four-state run of the RTL has no gate latch, and a latch powers up
       unknown, so nothing checks that registers behind a gate are known
       after reset.
     - minor
     - The four-state reset check runs on the placed netlist, after the
       test enables are joined, with the cell models of the gates.
     - ``make xcheck`` (RTL and placed netlist)
     - Closed for the placed netlist (run 022) and for the routed netlist
       of release 1.2 (``make xcheck-final``, run 024).
   * - G6
     - The first trial's count per clock added up to 276 for 274 gates, so
       it did not show that no gate landed on ``tck``, where a gate on the
       falling-edge instruction register would delay Update-IR by a cycle.
     - minor
     - Counted again on the netlist of run 020: 341 gates on ``clk``, 7 on
       ``ring_clk``, none on ``tck``. The TAP's registers reset
       asynchronously and keep their multiplexers. No exclusion was added.
     - Gate count by clock in run 020, TAP runs of the gate-level
       simulation
     - Closed. Gate-level simulation passes 24 of 24 in run 022.
   * - G7
     - ``make ir-check`` scales the workload's average cell power, and the
       gates make that average lower than the power with all lanes hitting.
     - minor
     - The workload run marks a peak window (``peak_from_ns`` to
       ``peak_to_ns``) with four hitting probes in at least 89% of its
       cycles, which the bench asserts. The sign-off's power check gives the
       cells' power over it, and ``make ir-check-peak`` scales it by 1.25.
       All five lanes never hit in one cycle, because the four table banks
       take one probe each a cycle.
     - ``make ir-check-peak``
     - Closed by release 1.2 (run 024).
   * - E1
     - Mutants of the new enables restore release 1.0's loading and change
       nothing at the ports, so no bench run can catch them.
     - minor
     - None. Such a mutant is equivalent at the ports. The sign-off drew one
       (the k-mer enable of lane 4, a control mutant) and lists it as a
       survivor.
     - Sign-off mutants
     - Closed. Run 022 catches 26 of 30 and 16 of 20 in control logic,
       with that mutant among the survivors.
   * - E2
     - The reason given for the table word's enable (the memory holds its
       output between reads) is not what makes it correct. What matters is
       that a lane takes the word one edge after its own read.
     - minor
     - The RTL comment and the plan give the timing rule. The proposed
       assertion in the probe path was not added.
     - Bench runs ring and backpressure with table loads in traffic
     - Closed. The bench passes 17 of 17 in run 022.
   * - E3
     - The plan said that the RTL does not change and listed three changes
       after freeze.
     - minor
     - Plan corrected: four changes after freeze, this one with its run.
     - Reading of the plan
     - Closed.
   * - C1
     - The plan's only word to the chip was to drive ``scan_mode`` as before.
       Patterns made from release 1.1 expect every register to load in
       capture, and a good part of release 1.2 then fails them (a probe
       window entry whose write enable is 0 keeps its value).
     - serious
     - The plan's sections on memories, register gates and clocking, the
       integration notes and kmc_engine test say that the gates follow their
       enables in capture, that ``scan_mode`` has no load, and that patterns
       must be generated again from the netlist of release 1.2. The views
       are written again from the ECO's database.
     - ``make capture-check`` (release 1.1's netlist differs from
       operation), ``make views views-check`` on the ECO
     - Closed (run 024).
   * - C2
     - The plan asked that ``scan_en`` fall before the low phase ahead of the
       capture edge, which the shift constraints do not give, and said
       nothing of its rise: a gate still shut at the first unload edge
       shifts its chain one place late. Launch off shift would need
       ``scan_en`` at the gates within 1 ns.
     - minor
     - The plan and kmc_engine test state the rule: launch off capture only,
       and ``scan_en`` changes only while ``clk`` and ``ring_clk`` are low,
       at least 5 ns ahead of the next rising edge, in both directions.
       Shift times ``scan_en`` to all 374 test enables at 10 ns.
     - Sign-off slack in shift mode on the ECO
     - Closed (run 024). Run 028 simulated shift and a launch and capture
       with SDF (row T7), with ``scan_en`` changed 20 ns from the pulses and
       not at the rule's 5 ns.
   * - C3
     - Capture leaves the BIST select free, so it newly times the paths from
       the select register through the self-test multiplexers to the memory
       gates' enables, which no mode timed before.
     - minor
     - None needed. The plan names these paths. The worst setup slack in
       capture equals that of operation (+44.8 ps), so they have at least
       that.
     - Sign-off slack in capture mode on the ECO
     - Closed (run 024).
   * - C4
     - The candidate append enable and the best register's enable depend on
       a count memory's output, which a pattern generator models as
       unknown, so those gated registers capture X where release 1.1 had
       them open and observed their data.
     - minor
     - None. No pattern generator runs in the project, so the coverage of
       release 1.1 and 1.2 was not compared. The stuck-enable check uses
       the memory models with known contents.
     - None
     - Open, listed as a weakness.
   * - C5
     - A memory gate clocks only an unscanned macro. Stuck at 0 its memory
       is never accessed, which only the self-test finds. Stuck at 1 it
       costs about 2.7 mW a port of idle clock power, and no test finds it.
     - minor
     - None in the design. The plan and kmc_engine test say so, and the
       stuck-enable check leaves the 22 memory gates out.
     - ``make memory-gates``: the self-test on the routed netlist 22 times,
       each with one memory gate's enable held at 0 (stuck at 0); none for
       stuck at 1, which only idle clock power shows
     - Closed for stuck at 0 (run 028: every run reports exactly the
       memory behind its gate as failed). Stuck at 1 stays unobserved by
       any logic test, as kmc_engine test descriptions, section Coverage
       of gates and registers, says.
   * - C6
     - A one-pulse simulation without delays only shows that ``scan_mode``
       is disconnected, and an equivalence proof with ``scan_mode`` held at
       0 would pass release 1.1's netlist too.
     - minor
     - The ECO's equivalence check holds only ``scan_en`` and must fail on
       release 1.1's routed netlist, and the sign-off's equiv and rtl checks
       of the ECO hold only ``scan_en``. The capture check pulses
       ``ring_clk`` as well as ``clk`` and checks every register against
       its data input and gate enables. No SDF or two-pulse simulation runs.
     - ``make equivalence-eco``, sign-off equiv and rtl of the ECO,
       ``make capture-check``; from release 1.3 ``make equivalence-final``
       on the routed netlist, whose failing case is a copy with every gate's
       test enable on ``scan_mode``
     - Closed for the logic (run 024). Capture timing rests on the
       sign-off's static timing alone.
   * - T1
     - The cycles in which a memory's clock and enable and a unit's clock
       may be active were not specified, so a gate held open (mutants 11,
       13 and 23: a count memory's read enable high at its pin, the
       sequencer's gate enable high, a count memory's write gate test
       enable high) passed every test.
     - minor
     - kmc_engine interface, section Clock gating. Checkers written from it
       are bound into the memory models and the gate cell. The sign-off's
       bench may not reach inside the design, so they run in a build of
       their own.
     - ``make bench-gates`` (every bench entry, and four changed RTL copies
       that must fail), in CI
     - Closed for the RTL (run 028). The sign-off's mutant check still
       counts 11, 13 and 23 as survivors, since its bench cannot see them.
   * - T2
     - Mutant 109 (walker 1's second walk slot never flags a malformed
       walk) passed, because no read put a malformed walk in that slot.
     - minor
     - Case malformed_wide, whose reads fill all four walk slots with
       malformed walks, in the walks run.
     - Bench ``test=walks``, sign-off mutants
     - Closed (run 028).
   * - T3
     - Mutants 8 (top bit of a read's outstanding count) and 96 (an
       extractor lane's k-mer register loaded when the lane is idle) cannot
       change a port, so no test can catch them.
     - minor
     - Proofs that each mutated unit equals the original at its ports under
       a stated assumption, with failing cases.
     - ``make mutant-proofs`` (the tracker without the bound and the probe
       front with a planted fault must fail), in CI
     - Closed (run 028). The planted fault of the probe front fails on an
       invariant of the proof, not at a port.
   * - T4
     - Mutants 13 and 91 of the self-test sequencer change no port of the
       engine. Proving 13 showed that a reset of exactly one cycle, meeting
       a finished drain, leaves ``issuing`` set behind the closed gate, and
       the next start then broadcasts one operation with the select low.
     - minor
     - None in the design: the reset synchronizer gives a reset of at least
       the specified 40 ns, over 40 cycles, and the memory wrappers take an
       operation only with the select high. Proofs with those assumptions.
     - ``make mbist-proofs`` (91 equal, 13 equal under a reset of two cycles
       or more; planted faults and both refutations must fail), in CI
     - Closed (run 028).
   * - T5
     - Mutant 94 (the count bank bypass blocked when the update two stages
       ahead has the same taxon) only delays a hit by one cycle, to edge
       11, and moves some result cycles, all within the specification.
     - minor
     - None. No test written from the specification can catch it.
     - None
     - Open, listed in ``signoff/pending``.
   * - T6
     - 40 register gate enables were constant in every random capture, so
       a stuck fault on them was never found.
     - minor
     - Directed scan loads solved from the routed netlist's enable cones.
       Nine faults that no load reaches are listed with their reasons.
     - ``make stuck-enables``
     - Closed (run 028: 695 of 704 found).
   * - T7
     - Every netlist simulation ran without delays, so capture at 909 ps
       rested on static timing alone.
     - minor
     - SDF at SS and FF from the sign-off's extracted parasitics, and timed
       runs of shift, launch and capture, the TAP and the self-test, with
       shorter clocks that must fail.
     - ``make timed-sim``
     - Closed (run 028). The pass holds for the clocks' fixed phases (tools
       README, section Timed simulation).
   * - T8
     - A stage's inputs were listed with their file names, so a build
       folder spelled as an absolute path restarted placement (run 027).
     - minor
     - The list holds the sums alone.
     - Run 028, both spellings
     - Closed (run 028).
   * - V1
     - The bench's census of clock-gating checkers failed every run of the
       sign-off's own bench, which does not contain the checkers ("0 memory
       ports monitored, expected 22"), so every mutant would have counted as
       caught for that reason alone.
     - serious
     - The census runs only in the build with the checkers (a define that
       ``make bench-gates`` gives), and that target matches the census line
       exactly.
     - ``make bench`` (12 of 12), sign-off bench and mutants, ``make
       bench-gates``
     - Closed (run 028).
   * - V2
     - Mutants 91 and 94 still pass every bench entry.
     - serious
     - 91 is proved equal (row T4). 94 stays a survivor (row T5).
     - ``make mbist-proofs``
     - Closed for 91. 94 open, listed.
   * - V3
     - The sequencer's clock was held only to the idle rule, so a gate
       enable that also opens while reads are in the engine passed.
     - minor
     - The sequencer's clock is held to its own window of reset and
       self-test. A fourth changed RTL copy, with that enable, must fail.
     - ``make bench-gates``
     - Closed (run 028).
   * - V4
     - The proofs of mutants 8 and 96 were not run by any target, and their
       mutated copies were made by sed with no check that the sed changed
       the intended line, so a stale sed would prove the original equal to
       itself.
     - minor
     - ``make mutant-proofs`` runs both, checks that each sed changes
       exactly its two lines and requires both failing cases to fail.
     - ``make mutant-proofs``, in CI
     - Closed (run 028).
   * - D1
     - The specification asks for a starting utilization of 53%. The cells
       after the scan swap (5,813.0 um2) and the macros (10,299.5 um2) fill
       65.6% of the 24,572.8 um2 core, and a 53% start needs a core of
       30,401 um2, release 1.4's outline.
     - serious
     - None in the design: the area derivative asks for the smaller
       outline, and no cell can be cut. The layout check holds the outline's
       own 65.5%, release 1.4 keeps 53.1%, and signoff/pending lists the
       departure with its figure.
     - ``make check-layout`` (utilization, outline, die area)
     - Open, listed in signoff/pending.
   * - D2
     - At the worst alignment three bumps feed each rail, against four in
       release 1.4, and a sheet model put the drop at 1.25 times the peak at
       3.3 to 3.4%, over the 3% limit, with no metal left to add to M8 or
       M9.
     - serious
     - Solved on the first placement with release 1.4's powers: 2.85% at
       worst, at cells west of the first M9 strap. The floorplan keeps that
       strap within 1.5 um of the core's west edge.
     - ``make ir-check-peak`` at the worst alignments, on the routed layout
     - Closed (runs 029 and 030). On the routed layout without a ring the
       check failed at 3.42%, so the grid got a ring in the die margin, which
       leaves no alignment with fewer than four bumps a rail, and 1.54 um M9
       straps. ``make ir-check-peak`` passed in run 030, 2.76% at worst.
   * - D3
     - The centre channel holds 816 um2 of logic after the scan swap in
       12.06 um of rows between halos, 81% of its rows, and its compare
       units alone exceed the rows beside the read pins. The plan sized it
       before the swap and without the halos.
     - minor
     - The plan now counts the swap and the halos and states that the
       placer spreads the units over the channel and the band. A second
       floorplan with the channels sized so was placed and routed (run 029).
     - Region densities on the placed layout (at most 56%), global route
       overflow
     - Closed (run 029).
   * - D4
     - ``rd_ready`` and ``res_ready`` are not registered beside their pins
       (about 200 um of logic and wire), and eleven result pins stood beside
       P1, which is flush with the east edge, about 10 um from the nearest
       row.
     - minor
     - The result pins stand below 40.15 um, under the ends of the rows
       beside P1. The plan names both port paths.
     - Timing classes at placement and after the tree, sign-off slack
     - Closed (run 030). After the tree, before repair, ``rd_ready`` had
       +12.7 ps and ``res_ready`` into the gate enable +48.0 ps, and both
       were over 50 ps after repair. The sign-off's slack check passed.
   * - D5
     - ``make pin-list`` wrote release 1.2's pins over the pin list of the
       new outline, and the placement stage still listed the old file among
       its inputs.
     - minor
     - ``pin-list`` writes ``flow/pins_release_1.2.txt`` by name, and both
       stages list ``flow/pins.txt``.
     - ``make -n pin-list``; the floorplan log (331 ports placed)
     - Closed.
   * - D6
     - The plan gave wrong pin spans, row counts and track counts under the
       count columns, and the layout check printed the 65.5% target as 66%.
     - minor
     - Figures taken from ``flow/pins.txt`` and the floorplan DEF, and the
       target printed to a tenth.
     - Reading against ``flow/pins.txt``
     - Closed.
   * - E1
     - After ``rst_n`` falls, the refusal reaches the ring through two
       ``clk`` and two ``ring_clk`` flops, so a reply sampled up to the
       third ``ring_clk`` edge after the fall (about 30 ns) still sets bit
       0 while the core is in reset. The new text called this normal without
       a bound.
     - serious
     - No RTL change: the bridge is release 1.5's, and the command is held
       in the ring node and carried out after the reset, so no write is
       lost. The specification now gives the window (the first three rising
       ``ring_clk`` edges after the fall) and what the register then holds.
     - Bench run ``+test=resets`` (write in the first ring cycle after each
       reset ends, reset alone in traffic)
     - Open as a weakness of the bridge, specified.
   * - E2
     - A write accepted within about 30 ns of a self-test request reaching
       the core waits until March C- has run, reads drained meanwhile take
       the old minimum, and "reaches the core" cannot be seen at the ports.
       A ring reset during that wait drops the write.
     - serious
     - The specification states the window from MBIST_START's Update-IR
       (less than 40 ns before the reply or 6 ``clk`` cycles after it), that
       reads judged meanwhile take the old minimum, and that a ring reset
       drops the waiting write.
     - Reading against ``kmc_ring_bridge`` and ``kmc_mbist``; bench entry
       ``+test=tap,tap_update`` times writes 40 to 80 ns after the request
     - Closed. No run times a write inside the window.
   * - E3
     - The register's value after a write that meets ``rst_n`` depends on
       the phase, and the text said both "0" and "the written value".
     - minor
     - The specification gives three windows by the reply edge R: 5 or more
       ``clk`` cycles before the fall gives 0, less than 1 cycle before or
       later gives the written value, and either between.
     - Bench run ``+test=resets`` covers the first and the last window
     - Closed; the middle window is not swept.
   * - E4
     - New cells placed at the middle of their pins put the 11 flops on T3,
       131 to 152 um from the best register, on the compare path that the
       211.3 ps of slack was taken for.
     - serious
     - The flops, their gate and the compare are anchored beside the best
       register (``ECO_ANCHOR_CELLS``), so the long wires fall on the
       whole-cycle paths from the bridge and back to the read mux.
     - The ECO's placement record and its routed timing
     - Closed by the ECO stage.
   * - E5
     - The new clock gate's test enable is tied low by synthesis and joined
       to the test-enable tree only by the floorplan stage, which the ECO
       does not run, so its flops miss shift pulses.
     - serious
     - The gate takes the test enable net of the nearest clock gate of
       release 1.5, and each new flop that of the nearest scan flop.
     - ``make scan-shift-final`` on the ECO's netlist
     - Closed by the ECO stage.
   * - E6
     - The nearest chain beside the best register is chain 15 (467 flops);
       all 11 flops on it give 478 against 466, a spread of 2.6%.
     - serious
     - A chain takes new flops only while it stays within 8 flops of the
       shortest (``ECO_CHAIN_SPREAD``), in placement order.
     - Chain lengths in the ECO's chain file, ``make check-layout`` on the
       ECO
     - Closed by the ECO stage.
   * - E7
     - The frozen table did not say how fill (214,722 cells) is counted,
       and pin moves, the scan inputs of chain successors and the new test
       enable change routed cells without removing, resizing or moving any.
     - minor
     - Fill is taken out only where new cells land and is not counted among
       the 440 cells. The run record lists every added, removed, resized
       and moved cell, every moved pin with its old and new net, and the
       new chain order.
     - The ECO's frozen check and its change record
     - Closed by the ECO stage.
   * - E8
     - ``res_valid`` stays high at the third ``clk`` edge after ``rst_n``
       falls when a result is waiting, where the reset already acts on the
       port (found by the release 1.6 bench, ``+test=resets``, with a
       result held over a reset). Releases 1.0 to 1.5 have it.
     - serious
     - ``res_valid`` falls with the core reset, as ``rd_ready`` does;
       ``res_data`` and the queue's pop keep the old condition.
     - Bench run ``+test=resets`` on the ECO's RTL and netlists
     - Closed in release 1.6; stands in release 1.5.
   * - H1
     - A self-test asked for while the run bit is clear, between the beats
       of a read: the port stays closed, the test waits for the read's last
       beat, and the ring refuses the write that would set the run bit, so
       the engine hangs until ``rst_n``.
     - serious
     - While the test is pending the port takes the rest of an open read
       whatever the run bit (``read_finish``).
     - Bench entry ``+test=bist,bist_run_clear`` on RTL and both netlists
     - Closed in release 1.7.
   * - H2
     - The instruction and the snapshot and self-test requests changed on
       the rising ``tck`` edge that leaves Update-IR, half a period late, so
       the 40 ns window of a held write grew with the ``tck`` period and a
       ``tck`` stopped low after Update-IR asked for no test.
     - serious
     - The instruction register and the bridge's request and snapshot
       registers change on the falling edge.
     - Bench entry ``+test=tap,tap_update`` (``tck`` 10, 25 and 50 MHz, and
       ``tck`` stopped) on RTL and both netlists
     - Closed in release 1.7.
   * - H3
     - Five taxa of one count bank hit in turn by every read: the lowest
       drainable entry drains first, the newer read's taxa hold the low
       entries, and the older read's entries wait, 54.8 to 56.1 cycles a
       read.
     - serious
     - The walk side's entries drain first.
     - Bench entry ``+test=conflicts,turns`` (case turns, at most 50 cycles
       a read)
     - Closed in release 1.7.
   * - F1
     - "``rd_ready`` is low at most 4 ``clk`` cycles after the update" does
       not hold for a read whose first beat is taken before the pending
       state is set, nor for a crossing delay near the constraint's 909 ps.
     - minor
     - The specification says that no read begins more than 6 ``clk``
       cycles after the falling edge and that a read open by then is taken
       to its end.
     - Bench entry ``+test=tap,tap_update``
     - Closed.
   * - F2
     - "The ring refuses every command" takes in the fetch, which is never
       refused, and gives no end to the refusal.
     - minor
     - Writes and reads, until the test has ended.
     - Reading of the specification
     - Closed.
   * - F3
     - With ``rst_n`` applied the core takes no request, so ``trst_n`` one
       ``tck`` cycle after the update still drops it, against the Resets
       table.
     - minor
     - The Resets table says so.
     - Simulation of the test port alone
     - Closed in the specification.
   * - F4
     - The held-write window and the Update-DR request did not name the
       falling edge.
     - minor
     - Both name it.
     - Reading of the specification
     - Closed.
   * - F5
     - The plan said that the older read could not complete under the old
       drain order, where it is delayed, and that the walk side changes as
       a result leaves, where it changes as the result enters the queue.
     - minor
     - Plan corrected.
     - Reading of the plan and ``kmc_count_path``
     - Closed.
   * - F6
     - The ring's refusal was counted in edges, 4 ``clk`` cycles, where the
       register behind the pending state adds one.
     - minor
     - The plan derives it in time: 34 to 36 ns after the falling edge, 4 ns
       inside the 40 ns window.
     - Reading of the plan; ``+test=tap,tap_update``
     - Closed.

Rows H1 to H3 record three faults of release 1.6 that tests written after
it found, and release 1.7 mends them. Rows F1 to F6 come from an eleventh
review, of those repairs, given the plan's sections Self-test and test port
timing and Count bank drain order, the specification change and the RTL,
after the RTL was written. Its reviewer simulated the test port and the
engine and also found these sound: the rest of an open read taken and a new
read refused with the run bit clear, a ring reset while the test is
pending, a start in the cycle after ``rd_last``, ``res_ready`` low, a start
during the count-table clear, reads shorter than 31 bases, the request at
the third ``clk`` edge after the update at 0.909 and 1.0 ns, back-to-back
Update-DR and Capture-DR, ``tck`` stopped low, ``trst_n`` from 0 to 21 ns
after the update, the half-cycle paths (9.3 ns of slack at worst), the
``tck`` flops out of the chains, and the drain order against the bypass,
the collision rule, ``side_held``, coalescing and forwarding. The
throughput figures and a start in the very cycle of ``rd_last`` were not
simulated by it.

Rows E1 to E7 come from a tenth review, of the minimum score ECO of release
1.6, given the requirements, the specification change and the ECO plan,
before the ECO stage ran; the RTL patch was drafted at the same time and
changed after the review only by row E8. Its reviewer also worked these
cases and found them sound: the bound of a write's effect (4 or 5 ``clk``
edges after the reply edge), one minimum per result taken from the final
best register at the push, the minimum at 0 giving release 1.5's results,
the clear at the third edge after ``rst_n`` falls, a write refused in the
first ring cycle after ``rst_n`` ends, ``ring_rst_n`` alone keeping the
register, a frame from the third edge after ``ring_rst_n`` ends carried
out, the free sites beside the result unit (54% full) and the read mux
(57% full), and the new gate on a leaf net as release 1.5's gates are.
Row E8 comes from the release 1.6 bench.

Rows D1 to D6 come from a ninth review, of the area derivative of release
1.5, given the requirements, the plan with its section Area derivative and
the floorplan change, before the first placement. Its reviewer also worked
these cases and found them sound: the outline on the site and row grid, the
pins of each edge in release 1.4's order on their tracks, M6 over the table
memories for the crossing bucket words, the tracks under the count
columns, the clock tree's reach (the farthest sink 207 um from the root,
against 232 um in release 1.4), the chain lengths and lockup latches, and
the port budgets of the read, ring and test pins.

Rows T1 to T8 record the gaps of release 1.3's test collateral that
release 1.4 closes, and row C5 was closed with them. Rows V1 to V4 come from
an eighth review, given the requirements, the plan, the test descriptions
and the new tests before the runs of release 1.4, with one question: can a
test pass while the fault it claims to cover is present? Its reviewer also
found these sound: the memory gate runs (the gate list read from the
netlist with its counts checked, each run held to its own memory's pass bit,
every failing case failing for the reason claimed), the checkers' catch of
mutants 11, 13 and 23, case malformed_wide's catch of mutant 109 at bench
seeds 1 to 8, the timed capture at 700 ps failing on unload differences and
not only on timing checks, the content-only stage inputs (a missing input
still stops the stage) and the release 1.3 sum check with its changed copy.
The directed capture loads and the extractor proof's wiring were not
reviewed in depth.

Rows C1 to C6 come from a seventh review, of the capture change of
release 1.2, given the requirements and the plan with the change, before the
ECO was built. Its reviewer also worked these cases and found them sound:
the first capture pulse after a load and the second of a pair, the memories
(whose own enables keep them still whether their gates are open or not), the
self-test, the lockup latches, hold at FF from ``scan_en`` to the gates, the
``ring_clk`` gates, gates behind gates, latch power-up, the reset
synchronizers, and the one-pin edit itself, an OR of ``scan_en`` with a
buffered copy of it, which cannot glitch.

Rows G1 to G7 come from a fifth review, of the register clock gates of
release 1.1, given the requirements and the plan only. Rows E1 to E3 come
from a sixth, of the data register enables, given the plan and the changed
RTL; its reviewer also simulated the old and the new units side by side
(8 seeds of 200,000 cycles for the lanes and banks, 10 of 300,000 for the
extractor) and found no port difference, including reads shorter than 31
bases, partial last steps, self-test and a core reset in traffic.

Rows M1 to M3 come from a third review, of the clock gates that were added to
the memory ports after RTL freeze, and row M4 from a fourth, of the earlier
release of a walked count side. The reviewer also worked these cases and
found no fault: every gate enable comes from registers through the self-test
multiplexer and none depends on a memory output in the same cycle (worst
setup at a gate enable +170 ps at SS, hold +88 ps at FF); the walkers'
ancestor step does not pass through a gate; the count read-modify-write
still blocks or forwards a read of the word being written, and the read and
write clocks of one memory now differ by up to 9 ps, which nothing relies on;
the self-test's gate pulses in exactly the cycle of each operation, and it
took 2,561 cycles in RTL and gate-level simulation; shift and capture open
every gate; the placed netlist proved equivalent to the RTL. The enables were
high for 63 to 77% of the workload's cycles on the table memories, 31 to 37%
on the parent tables and 10 to 38% on the count memories' ports.

The first review also recomputed the walker throughput (about 44 cycles a
read with the merge and the clear), the return crossbar, the count
read-modify-write (about 525 ps of 970 ps), the port budgets, the March C-
length, the scan chain length and the tracks over the macros, and found
that they fit. One part of that review stopped after its third finding, so
anything further in it is not recorded.

Status
------

Of the seventy-one rows, five stay open and stand as weaknesses: C4 (the
pattern generator's view of memory outputs at gate enables, which no run
compares, although the directed capture loads of row T6 hold for every value
of the memory outputs), T5 (mutant 94, within the specification), the
stuck-at-1 half of C5 (a memory gate held open, which only idle clock power
shows), D1 (the starting utilization of the smaller outline) and E1 (the
ring still takes a command in the first three ``ring_clk`` cycles of a core
reset, specified and carried out after the reset). No bench run times a
write inside the window of row E2, and the middle window of row E3 is not
swept. The other
rows are closed. Rows up to G7 were closed by release 1.2, whose whole
sign-off and own checks passed in run 024, rows T1 to T8 and V1 to V4 by the
tests of release 1.4, which passed in run 028 on release 1.3's layout, and
rows D2 to D6 by runs 029 and 030 on release 1.5's layout, and rows E4 to E8
by the ECO stage and the sign-off of release 1.6 (runs 034 and 035). Rows H1
to H3 and F1 to F6 are closed by release 1.7's sign-off (run 038).

Release 1.3 changes no unit, stage or loop. Its placed timing at 909 ps was
closed by repair alone (run 025), so it had no review of its own. Release
1.4 changes no RTL, constraint or flow script of the layout, and its new
tests had the eighth review. Release 1.5 changes the outline, the pins and
the grid only, and had the ninth. Release 1.6 adds the minimum score
register as a functional ECO and had the tenth. Release 1.7 repairs three
units and builds a new layout, and had the eleventh. Every row's test ran
again on release 1.7's layout in run 038.
