Run 038: sign-off of release 1.7 from a clean checkout
======================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of a620d96 in a build folder of its own, from 02:51 to 04:34 (6,137 s),
with release 1.4 rebuilt beside the sign-off. The checkout was not moved
during the run. a620d96 differs from run 037's 756064f in the clock tree
stage alone, which keeps every port's net but the clocks' untouched once
the tree is built. The commits after it change documents, run records,
``signoff/pending`` and the views check, which the run does not read.

Synthesis and the layout stages took 10 minutes, and the route ended with
no violation. The routed DEF equals the one of the development build at
a620d96 (sum d73afecd...). The sign-off ended:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 572 s
   PASS  slack        84 of 84 items passed, 576 s
   PASS  bench        17 of 17 items passed, 1633 s
   PASS  coverage     3 of 3 items passed, 1741 s
   PASS  gatesim      24 of 24 items passed, 1832 s
   PASS  ir           2 of 2 items passed, 1887 s
   PASS  mutants      2 of 2 items passed, 2038 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (run 035)
     - run 036
     - run 037
     - run 038
   * - setup, SS, every mode
     - +15.3 ps
     - +42.9 ps
     - +36.9 ps
     - +39.0 ps
   * - hold, SS and FF
     - +12.3 ps
     - +12.3 ps
     - +12.2 ps
     - +12.3 ps
   * - workload power at TT
     - 38.01 mW
     - 39.35 mW
     - 38.06 mW
     - 37.99 mW
   * - sign-off drop
     - 2.08%
     - 3.12% (fail)
     - 2.04%
     - 2.04% (VDD, 14.3 mV at count memory CA1)
   * - mutants
     - 26 of 30, 17 of 20
     - 25 of 30 (fail), 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - port buffers
     - met
     - met
     - ``res_ready`` (fail)
     - met
   * - placed cells
     - 44,217
     - 43,507
     -
     - 42,735
   * - wire
     - 361,498 um
     - 366,898 um
     -
     - 354,095 um

Coverage of the delivered RTL, with the minimum score logic and the three
repairs, is 99.2% of lines (1,121 of 1,130) and 98.2% of branches (491 of
500). The bench gives 43 cycles a read on the workload, 49 for five
depth-8 paths in one count bank, 36 for five taxa of one count bank hit in
turn, and 2,561 cycles for the self-test. The mutant check's survivors are
8, 11, 13, 23, 91, 94 and 96, the same as release 1.6's.

Own checks
----------

Every own check passed with its failing cases failing, and ``make signoff``
exited 0:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.7
   * - layout check
     - 61 of 61; utilization 65.7% at the floorplan, SLVT 13.3% of 38,981
       cells, chains of 467 or 468 flops
   * - ``make check-constraints-final``, ``make checks``, ``make checks-final``
     - passed; the routed netlist EQUIVALENT to the RTL and the copy whose
       gates follow ``scan_mode`` NOT-EQUIVALENT
   * - ``make capture-check``
     - all 7,473 registers agree in 16 loads of each clock
   * - ``make stuck-enables``
     - 697 of 706 found (653 by 64 random loads, 44 by ten directed loads),
       9 missed; none found on the copy whose gates follow ``scan_mode``
   * - ``make ir-check``, worst of ten cases
     - 2.30% (VDD, 14.51 mV, worst alignment with the nets swapped)
   * - ``make ir-check-peak``, worst of ten cases
     - 2.72% (VDD, 17.16 mV, worst alignment), load 46.82 mW
   * - ``make release-1.4-check``, ``make pin-order``
     - release 1.4's sum held and its changed copy failed; ports and pin
       order equal release 1.4's (frozen 2 of 2)
   * - ``make memory-gates``
     - 23 runs, 23 agree
   * - ``make timed-sim``
     - shift, capture and the test port pass at SS and FF; capture at 700
       ps (4 checks) and the self-test at 600 ps fail, as they must
   * - ``make bench-gates``, ``make mbist-proofs``, ``make mutant-proofs``
     - passed with their failing cases

``make ir-peak-liberty`` (information) gives 7.97% at worst (VSS, 50.18 mV,
at count memory CB1), 82.07 mW in all.

Hand-off views
--------------

``make views views-check`` on this build passed: 42,749 instances, 14 of
them memories, 331 signal pins, 38 M9 straps of each net 5.20 um apart in
pairs, and an M9 obstruction of 241 rectangles that with the supply pins
tiles the die exactly. The first ``views-check`` stopped on the column
from x 200.468 to 202.104 um, which release 1.5's abstract had left open:
the last VSS strap (199.044 to 200.584 um) now reaches into it, and the
check counted only the obstruction there. It counts the supply pins too
since 77b1e5b, and then passed.

CI (``.ci/run`` with an empty HOME, from an empty build folder) on
311967d, whose flow and RTL equal a620d96's: 11 passed, 0 failed in 1,192
s.

Not run
-------

The release run (``signoff run --release``), dynamic drop, scan pattern
generation and port slacks read from the views were not run on release
1.7.
