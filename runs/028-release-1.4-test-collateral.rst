028 Release 1.4: test collateral on release 1.3's layout
==========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of fbb22c6. It rebuilt the layout from synthesis in about ten minutes, ran
the whole sign-off and every own check, the new ones among them, and
rebuilt releases 1.2 and 1.3 from their commits. The RTL, constraints and
flow of the layout are release 1.3's, and the routed DEF has release 1.3's
sum:

.. code-block:: text

   d0af46deed8d47f2940942a3e1dd64c836e1ad728d86290cac969c49f29b44fb  build/kmc_engine/final.def

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 144 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 452 s
   PASS  slack        84 of 84 items passed, 1401 s
   PASS  gatesim      24 of 24 items passed, 1703 s
   PASS  mutants      2 of 2 items passed, 1939 s
   PASS  sdc          40 of 40 items passed, 2456 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that ``--record`` wrote equals run 027's, and
``runs/signoff.csv`` came out unchanged: setup +44.9 ps and hold +13.1 ps,
38.89 mW of workload power at 909 ps, 43,820 placed cells, lines 99.2% and
branches 98.2%. The mutant check's survivors are now 8, 11, 13 and 23 over
all modules and 91, 94 and 96 in control logic. Mutant 109 is caught by
case malformed_wide.

Test collateral
---------------

.. list-table::
   :header-rows: 1

   * - item
     - release 1.3 (run 027)
     - release 1.4 (run 028)
   * - mutants, sign-off count
     - 26 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - mutants answered outside the sign-off
     - none
     - 11, 13 and 23 caught by ``make bench-gates``; 8 and 96 proved equal
       by ``make mutant-proofs``, 13 and 91 by ``make mbist-proofs``; 94
       survives
   * - stuck register gate enables found
     - 659 of 704
     - 695 of 704 (686 of 690 on ``clk``, 9 of 14 on ``ring_clk``); the
       other 9 reached by no scan load
   * - self-test with a memory gate stuck at 0
     - not simulated
     - 22 of 22 runs fail exactly the memory behind the gate; the
       fault-free run passes all 14
   * - timed simulation with SDF
     - none
     - 7 runs pass with no timing check after 1 ns (shift, launch and
       capture, TAP and self-test, each at SS and FF, and capture without
       delays); capture at 700 ps and the self-test at 600 ps fail

The whole ``make signoff`` took 1 h 59 min and at most 7.4 GB. Every own
check passed, each with its failing case failing as it must. The new ones
gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make stuck-enables``
     - 659 detected within 64 random loads; with the directed loads 686 of
       690 faults on 345 ``clk`` gates and 9 of 14 on 7 ``ring_clk`` gates;
       none on the ``scan_mode`` copy (704 undetected, SE 1 in every
       capture)
   * - ``make memory-gates``
     - 23 runs (fault-free and 22 gates stuck at 0), 23 agree; the report
       with two runs swapped (21 agree, 2 disagree), gate 1 with the
       fault-free expectation, a netlist with one write gate renamed (21
       gates found) and a gate name that matches no instance fail
   * - ``make timed-sim``
     - 7 runs passed, 2 short runs failed as they must; the copy with one
       instance renamed in the SDF (43,805 of 43,806 cells matched), a
       missing SDF and a run over its time fail
   * - ``make bench-gates``
     - 12 of 12 entries pass with the census line; the four changed RTL
       copies fail on a clock-gating check
   * - ``make mbist-proofs``
     - mutants 13 and 91 proved by k-induction; both planted faults and
       both refutations of mutant 13 without its assumptions fail
   * - ``make mutant-proofs``
     - mutants 8 and 96 proved by k-induction; the tracker without the
       credit bound and the probe front with its planted fault fail
   * - ``make release-1.3-check``
     - release 1.3 rebuilt from 899b497 and this build's routed DEF both
       equal the recorded sum; a changed copy fails
   * - ``make release-1.2-check``, ``make dropin``
     - release 1.2 rebuilt from 4c5693e equals its sum; frozen 4 of 4

From the timed runs' verdicts:

.. code-block:: text

   timed: capture_SS pass, 287 s, cells 43806, IOPATH 604627, INTERCONNECT 137680 of 137797 (117 to output ports), TIMINGCHECK 297918, memories 14; violations 0 after 1000 ps, 0 before
   timed: capture_short_SS FAIL, 290 s, 22 timing check violations after 1000 ps
   timed: test_port_SS pass, 12 s, cells 43806, IOPATH 604627, INTERCONNECT 137680 of 137797 (117 to output ports), TIMINGCHECK 297918, memories 14; violations 0 after 1000 ps, 1244 before
   timed: test_port_short_SS FAIL, 47 s, no PASS line, the bench failed, 104 timing check violations after 1000 ps
   timed_compare: PASS, 119383 register bits compared in 16 loads at 909 ps, 9 unknown without delays
   timed_compare: FAIL, 15 register bits of 11 registers differ; 119383 register bits compared in 16 loads at 700 ps, 9 unknown without delays

Causes and fixes
----------------

The clock-gating mutants (11, 13 and 23) hold an enable high behind a clock
gate. The memory or unit then gets clock edges in idle cycles, and nothing
that it holds or drives changes, so no port can show them. We specified in
kmc_engine interface, section Clock gating, in which cycles each memory
port's clock and enable and each unit clock may be active, and wrote
checkers from that text. The sign-off's design check fails a bench that
reaches inside the design, so the checkers run in a build of their own
(``make bench-gates``), and the sign-off still counts the three as
survivors. That stands in ``signoff/pending`` as a ``tool:`` row.

The first census of the checkers ran in every build and failed every run
of the sign-off's own bench, which lacks them, so every mutant would have
been caught for that reason alone. The eighth review found it (row V1),
and the census now runs only in the build with the checkers.

Mutants 8, 13, 91 and 96 cannot change a port, so they are proved equal at
their units' ports by k-induction, each proof with a case that must fail:
the tracker without the credit bound, a planted fault in each copy, and the
proof of mutant 13 without each of its two assumptions. Mutant 94 is left,
because it stays within the specification.

The random capture loads held 40 enables constant. Directed loads solved
with Z3 from the routed netlist find 36 of the 45 faults that they missed.
The nine left need ``ring_in_valid`` high in capture (ring node gates 1 to
5) or cannot change a register at all (walker gates 9 and 10 stuck at 1).

The stage inputs held the files' names, which carry the build folder's
spelling, so run 027's command with an absolute folder restarted
placement. They now hold the sums alone. On this run's build, ``make eco THREADS=8``
and then ``make eco THREADS=8 BUILD=$PWD/build/kmc_engine`` printed nothing
and redid no stage: the times of ``synth.v``, every stage database and
``final.def`` were the same before and after, and the DEF kept its sum.

The CI run on de7e76f ended 11 passed, 1 failed: the placed netlist's
changed copy of ``make equivalence`` (one ring node inverter turned into a
buffer) ended with no answer (exit 2, budget used up) instead of a
difference. The same copy, from the same inputs and job, had been refuted
in two minutes by the own checks of this run, and no answer came in two
repeats either, one of them on an idle machine. The search does not repeat
from run to run. Commit 5afd5da compares that copy from reset: it was then
refuted in 93, 99 and 83 s, and the placed netlist itself still proves
equal under the same job. CI on 9b861d6, which holds that change, ended
12 passed, 0 failed in 11 minutes.

Release run
-----------

``signoff run signoff/kmc_engine.toml --release --out build/signoff-release``
ran on the same build, from a clean checkout of dcb9084 (fbb22c6 with the
equivalence check's reset, the CI tool check, the documents and the final
``signoff/pending``), with the figures that this run had just recorded:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 1691 s
   PASS  sdc          40 of 40 items passed, 2126 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The routed DEF kept its sum after the release run. ``make views
views-check`` passed on the same build, and ``make picture`` drew a file
equal to ``doc/layout.png`` of run 026. CI on bc0cdb0 ended 12 passed, 0
failed in 16 minutes, beside the release run.

Not run or not checked
----------------------

- Mutant 94 survives (``signoff/pending``), and the sign-off still counts
  11, 13 and 23 as survivors.
- The changed copies of ``make bench-gates`` change the module, so every
  instance, where mutants 11 and 23 change one count bank each.
- Mutant 96's planted fault is refuted on an invariant of the proof, not at
  a port, and mutant 13's proof assumes a reset of two cycles or more.
- A memory gate stuck at 1 was not simulated. No logic test can see it.
- Nine stuck enables are reached by no scan load. A tester that drives
  ``ring_in_valid`` in capture would reach five of them, which we have not
  simulated.
- The timed runs hold for the clocks' fixed phases. With ``clk`` started
  5 ns later, a setup check of the TAP-to-core synchronizer's first stage
  fired and MBIST_STATUS read unknown. ``scan_en`` changed 20 ns from the
  capture pulses, not at the rule's 5 ns.
- No pattern generator was run (review row C4).
- The walk-bound case keeps its one-cycle margin (49 cycles a read).
