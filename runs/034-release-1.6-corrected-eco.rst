Run 034: the corrected ECO of release 1.6
=========================================

The ECO stage at b743f8f (``make functional-eco``) ran on release 1.5's
database in the development build, whose DEF has run 030's sum. The patch
script's check passed at the first attempt with five sets of values, and the
stage added 243 cells and removed 111 (354 of the 440 allowed), moved 125
pins (114 of the patch and 11 scan inputs of the chains) and routed 623 nets
again with no violation left. Its own timing on the extracted routes gave
setup +6.4 ps and hold +12.7 ps, so no hold round was needed.

Sign-off
--------

``signoff run signoff/kmc_engine_eco.toml --record`` on that build:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        84 of 84 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS kmc_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +15.3 ps and hold +12.3 ps (release 1.5: +34.7 and
+12.3), 38.01 mW on the workload with a minimum score of 44 (goal 39.6),
2.08% of drop at the sign-off's load, 44,217 cells (243 added, 111 removed,
none resized or moved), 361,498 um of wire, clock latency 208 ps and skew
19.4 ps. ``runs/signoff.csv`` holds them under ``kmc_engine_eco``.

Own checks
----------

Run on the same build with the ECO's build folder (``make eco-signoff``'s
list, run one by one):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-check-layout``
     - 61 of 61; chains of 466 to 474 flops (1.7%)
   * - ``make check-constraints-final``
     - passed, with both failing copies failing
   * - ``make scan-shift-final``, ``make xcheck-final``
     - passed
   * - ``make capture-check``
     - all 7,473 registers agree in 16 loads of each clock; the copy whose
       gates follow ``scan_mode`` fails
   * - ``make stuck-enables``
     - 697 of 706 faults on 353 register gates found, 9 missed
   * - ``make memory-gates``
     - 23 runs, 23 agree
   * - ``make timed-sim``
     - 7 runs pass, the 2 short runs fail as they must
   * - ``make ir-check``
     - 2.53% at worst (VDD, 13.35 mV at the worst alignment 2.12%)
   * - ``make ir-check-peak``
     - passed, 10 of 10 cases; 2.76% at worst (VDD, 17.36 mV, worst alignment
       with the nets swapped), as release 1.5. ``make ir-peak-liberty`` had
       not finished
   * - ``make eco-bench-release-1.5``
     - FAILED: 22 of 24 items. Release 1.5's ring run writes 0x0004 as an
       unused address and expects the write to be ignored; release 1.6 makes
       it the minimum score (44 there), so read 92 comes back unclassified,
       on the synthesized and the routed netlist alike. The other eleven
       runs pass on both. This run stays in as a listed miss: the bench of
       release 1.5 cannot hold the minimum at its reset value
   * - ``make equivalence-final``
     - FAILED: eqcheck gave no answer within its 600 s budget (exit 2),
       with release 1.5's hints and with the ECO's synthesis hints alike;
       it paired release 1.5's clock gates with none of the patched RTL's
       reference. The sign-off's own equivalence and RTL checks proved the
       netlist equal to the resynthesized netlist and to the patched RTL
       (equiv 6 of 6, rtl 7 of 7). Listed in signoff/pending

The layout check, scan shift, four-state reset check and capture check also
ran on the first ECO of round 6 (run 032), with the same results.
