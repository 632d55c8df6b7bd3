Run 035: whole sign-off of releases 1.5 and 1.6 from a clean checkout
=====================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of 96bf8c3 in a build folder of its own, from 11:52 to 14:32 (9,611 s). It rebuilt
release 1.5's layout from synthesis, ran release 1.5's sign-off, and then
release 1.5's own checks beside the ECO's stage, sign-off and checks. The
checkout was not moved during the run.

96bf8c3 differs from run 034's b743f8f in the equivalence proof of the ECO's
routed netlist and in the text of the ECO's change record. In run 034
``make equivalence-final`` on the ECO had given no answer in 600 s, because
the routed netlist keeps release 1.5's clock gate names, and the ECO's own
synthesis numbers four gates of the ring node otherwise. Both netlists of
the check now take the synthesis names from the patch script's map before
the proof, which then uses the ECO synthesis's hints (b471415, 96bf8c3).
On run 034's build the proof then ended EQUIVALENT in about 30 s, and the
copy whose gates follow ``scan_mode`` ended NOT-EQUIVALENT (exit 1).

Release 1.5
-----------

Synthesis and the layout stages took 10 minutes. The routed DEF has run 030's sum
(d1096feb...), and ``make release-1.5-check`` passed with its changed copy
failing. The sign-off ended:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 714 s
   PASS  gatesim      24 of 24 items passed, 1482 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that it wrote to ``runs/signoff.csv`` equals run 030's (setup
+34.7 ps, hold +12.3 ps, 37.99 mW, 353,487 um of wire), so the file was
rewritten with the same content.

Release 1.6
-----------

The ECO stage passed its patch check at the first attempt and gave the same
change as run 034: 243 cells added, 111 removed, none resized or moved, 125
pins moved and 623 nets routed again in one detailed route with no
violation left. Its routed DEF has run 034's sum (35f8d055...). The
sign-off of ``signoff/kmc_engine_eco.toml`` ended:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 428 s
   PASS  equiv        6 of 6 items passed, 989 s
   PASS  rtl          7 of 7 items passed, 994 s
   PASS  slack        84 of 84 items passed, 570 s
   PASS  gatesim      24 of 24 items passed, 1870 s
   PASS  power        5 of 5 items passed, 2030 s
   PASS  mutants      2 of 2 items passed, 2072 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS kmc_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read:

.. code-block:: text

   cells_changed   354 (at most 440)
   power_mw        38.006 (at most 39.6)
   period_ns       0.909 (at most 0.909)
   die_area_um2    25986 (at most 26000)

Its figures equal run 034's: setup +15.3 ps, hold +12.3 ps, 38.01 mW with
a minimum score of 44 in the workload, 361,498 um of wire and 43 cycles a
read.

The worst setup path (func, capture and bist at SS) is the result counter's
carry chain, in release 1.5's cells:

.. code-block:: text

   Startpoint: u_count_path.u_result.results_count[1]$_DFFE_PP_
   Endpoint: u_count_path.u_result.results_count[31]$_DFFE_PP_
        6    8.3996    0.0921    0.0477    0.3512 ^ rebuffer482/Y (INVx1_ASAP7_75t_SL)
                                        0.0153   slack (MET)

The ECO's new read mux cell ``u_regs.eco_186`` (AO332x1) takes the counter's
bit 1 from ``net482`` on two pins, so that inverter drives 6 loads with 92 ps
of slew. In release 1.5's report the same chain is not among the five worst paths
of ``clk`` (+40.9 ps and up), and the worst is +34.7 ps from the probe
crossbar to a table bank's address.
The margin is smaller but met, and no repair was run for it.

Own checks
----------

Release 1.5's own checks ran beside the ECO's branch, and the ECO's own
checks ran on its layout with the ECO's build folder after its sign-off.
Every check passed with its failing cases failing, but one:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.5
     - release 1.6
   * - layout check
     - 61 of 61; chains of 466 or 467 flops
     - 61 of 61; chains of 466 to 474 flops (1.7%)
   * - ``make check-constraints-final``
     - passed
     - passed
   * - ``make checks``
     - passed (placed netlist)
     - not run, as for every ECO
   * - ``make equivalence-final``
     - EQUIVALENT (exit 0); the copy whose gates follow ``scan_mode``
       NOT-EQUIVALENT (exit 1)
     - the same, with the ECO synthesis's names and hints
   * - ``make xcheck-final``, ``make scan-shift-final``
     - passed
     - passed
   * - ``make capture-check``
     - all 7,462 registers agree
     - all 7,473 registers agree
   * - ``make stuck-enables``
     - 695 of 704 found, 9 missed
     - 697 of 706 found, the same 9 missed
   * - ``make ir-check``, worst of ten cases
     - 2.54% (VDD, 15.97 mV)
     - 2.53% (VDD, 15.96 mV)
   * - ``make ir-check-peak``, worst of ten cases
     - 2.76% (VDD, 17.38 mV)
     - 2.76% (VDD, 17.36 mV)
   * - ``make memory-gates``
     - 23 runs, 23 agree
     - 23 runs, 23 agree
   * - ``make timed-sim``
     - 7 runs pass, the 2 short runs fail as they must
     - the same
   * - ``make release-1.5-check``, ``make release-1.4-check``
     - both sums held, both changed copies fail
     - (release 1.5's sum checked again before the ECO stage)
   * - ``make pin-order``
     - frozen 2 of 2
     - held by the ECO's frozen check (6 of 6)
   * - ``make bench-gates``, ``make mbist-proofs``, ``make mutant-proofs``
     - 12 passed, each changed copy fails; proofs 13 and 91 proved;
       mutant proofs passed
     - not run on the ECO (its units are release 1.5's)
   * - ``make eco-bench-release-1.5``
     -
     - FAILED, 22 of 24 items

Release 1.5's bench fails its ring run on both of release 1.6's netlists:

.. code-block:: text

   fail final/test=ring,seed=8: ... BENCH FAIL at 204618.207 ns: result port: read 92 gave
        0781e0400000005c (tag 005c taxon 0 score 0 unclassified 1 ...), expected 0781e001600d005c
        (tag 005c taxon 13 score 44 ...)

That run writes a random word to 0x0004 as an unused address and expects
the write to be ignored. On release 1.6 the word's bits 10:0 become the
minimum score, which is above 44 here, so read 92, whose path sums to 44,
leaves unclassified. The minimum cannot stay at its reset value in that
run, so the check stays a listed miss in ``signoff/pending``. The other
eleven runs pass on both netlists.

Release run
-----------

``signoff run signoff/kmc_engine_eco.toml --release --out
build/signoff-release-eco -j 6`` ran on this run's build from 13:25,
while the ECO's own checks went on, and ended after 4,206 s:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 394 s
   PASS  gatesim      24 of 24 items passed, 3589 s
   PASS  mutants      2 of 2 items passed, 4100 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS kmc_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make views views-check VIEWS_BUILD=build/kmc_engine_eco`` ran on the
same build afterwards and passed in 639 s: every view was read back, the
abstract's M9 obstruction covered the block less the supply pins, each
mode's SDC applied without a warning to the 44,231 instances of the
netlist, and the SDC with an unknown pin failed as it must.

Drop with the memories at their Liberty power
---------------------------------------------

``make ir-peak-liberty`` ran on the development build of run 034, whose
routed DEF has the same sum as this run's (35f8d055...), with release 1.6's
peak power configuration. This is information for the chip's grid and is
not judged:

.. code-block:: text

   signoff          VDD       37.79     6.00
   signoff          VSS       37.98     6.03
   mirror           VDD       47.58     7.55
   mirror_swapped   VSS       50.88     8.08  u_count_path.g_bank[1].u_bank.g_side[1].u_table.u_macro
   limit 18.90 mV (3% of 0.63 V), 10 of 10 over it

The load was 81.85 mW, 54.09 mW of it in the memories. Release 1.4's layout
gave up to 9.51% on the same analysis (run 027).

Second draw of mutants
----------------------

A second draw of mutants on the patched RTL (``signoff run
signoff/kmc_engine_eco.toml --only mutants --seed 2``, on the development
build) caught 25 of 30 (83.3%, below the bar of 85%) and 17 of 20 in
control. Its survivors lie in release 1.5's units (2, 3, 5, 26, 98, 102 and
106) or hold a clock gate's test enable high (10). Neither draw put a
mutant in the new minimum score logic, and the survivors have no better
test yet, so the draw is listed in ``signoff/pending``.

CI
--

``.ci/run`` with an empty HOME and an empty build folder, on 550f767 (the
commits after 96bf8c3 add ``make eco-mutants`` and change documents and
records only): 12 passed, 0 failed in 966 s, the ECO configuration's lock,
design, bench and mutant checks among them (``make eco-function``).

Mutants of the new logic
------------------------

Since neither draw put a mutant in the minimum score logic, ``make
eco-mutants`` (added after this run, in 74a59ca) runs four
hand-made ones on the patched bench in RTL, one build each, on the
development build:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - runs failing of 12
   * - none (control)
     - the patched RTL as it is
     - 0
   * - ``score_equal``
     - ``best.score >= min_score`` becomes ``>``
     - 4 (workload, walks, overflow, resets)
   * - ``bit_10_lost``
     - a write keeps bits 9:0 only
     - 2 (overflow, ring)
   * - ``read_back_zero``
     - 0x0004 reads 0
     - 3 (workload, ring, resets)
   * - ``kept_in_reset``
     - ``rst_n`` no longer clears the register
     - 1 (resets)

Every mutant is caught. A list whose one mutant puts its text back
unchanged must fail the check, and it did.

Not run
-------

* The ECO's own checks do not run the placed-netlist checks
  (``make checks``), the bench-gates and the proofs, which hold for release
  1.5's units and ran on release 1.5.
* No bench run times a self-test request against a write of the minimum
  (design review, row E2).
