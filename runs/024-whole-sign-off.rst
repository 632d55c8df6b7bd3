Run 024: whole sign-off of release 1.1 and its capture ECO
==========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of
commit 3ebd8bc with ``build/`` linked to an empty folder. It rebuilt release
1.1 from the frozen files, built the capture ECO on it, and ran both
sign-off configurations, each followed by the project's own checks. The
whole target took about 90 minutes.

Release 1.1's routed DEF passed ``make release-check``: its checksum equals
``eco/release_1.1.sha256``, the DEF of run 023's builds, so it is line for
line the DEF of a clean build of run 022's commit. Run 022 kept no copy of
its own DEF.

.. code-block:: text

   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       16 of 16 items passed
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS kmc_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's frozen check compared the final DEF with release 1.1's. No cell was
added, removed, resized or moved, and the base layers, placement, clock
tree, ports, pins, pin order, outline and the layers M6 to M9 and V5 to V8
are unchanged. ``nets_rerouted`` is 2 (``scan_mode`` and ``net2163``). The
ECO's eight goals are the four cell counts (0 each, at most 0), the power
(35.252 mW, at most 36), and the specification's throughput (43 cycles a
read), self-test length (2,561 cycles) and die area (31,904 um2).

.. list-table:: Worst slack (ps) in the sign-off, release 1.1 / ECO
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold FF
   * - func
     - +44.8 / +44.8
     - +31.8 / +31.8
     - +12.1 / +12.1
   * - shift
     - +761.6 / +761.6
     - +31.8 / +31.8
     - +12.1 / +12.1
   * - capture
     - +44.8 / +44.8
     - +31.8 / +31.8
     - +12.1 / +12.1
   * - bist
     - +44.8 / +44.8
     - +31.8 / +31.8
     - +12.8 / +12.8

Both configurations gave the same figures elsewhere: 35.25 mW of workload
power (20.67 mW of memories), 43,621 placed cells, the clock tree at 247 ps
latency, 18.6 ps skew and 34.6 ps slew, a drop of 2.07%, coverage of 99.2%
of lines and 98.2% of branches, 26 of 30 mutants and 16 of 20 in control
caught with the survivors of run 022 (8, 11, 13, 23 and 91, 94, 96, 109),
gate-level simulation 24 of 24, and the bench's figures of 43 cycles a read,
49 on the walk-bound case, 2,561 self-test cycles and a peak probe share of
89%. The ECO's synthesized netlist of the patched RTL has 36,285 cells
against 35,949, and equiv and rtl proved the routed ECO equal to it and to
the patched RTL with only ``scan_en`` held.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1
     - ECO
   * - ``make check-layout``, ``check-constraints``
     - pass, pass
     - (placement unchanged), pass
   * - equivalence
     - placed netlist equal to the RTL, changed copy not
     - routed netlist equal to the patched RTL with ``scan_mode`` free,
       release 1.1's routed netlist not
   * - four-state reset check
     - RTL and placed netlist pass
     - routed netlist passes
   * - scan shift
     - placed and routed netlists pass
     - routed netlist passes
   * - capture against operation
     -
     - all 7,462 registers agree for ``clk`` and ``ring_clk`` pulses;
       release 1.1 differs in 5,756 and 198 registers
   * - stuck enables
     - none of 704 found
     - 651 of 704 found
   * - ``make ir-check`` at 1.25 times the workload
     - 2.49% at the worst (mirror, VDD)
     - 2.49% at the worst (mirror, VDD), as release 1.1
   * - ``make ir-check-peak`` at 1.25 times the peak window
     -
     - 2.80% at the worst (mirror, VDD), 1.96% at the sign-off's alignment

Every own check passed, and the target ended with status 0. The ECO's
timing adds 374 endpoints (77,807 against 77,433), the gates' test enables,
which shift now times, and its worst slack is that of release 1.1 in every
mode and corner.

The DRC deck ran on 69 of the die's 345 windows, and the ones it drew cover
the edit (one spans 107.5 to 118.5 um by 2.3 to 22.8 um on M3). Its markers
of the rules that stock blocks break number 42,081, as in release 1.1.

The layout picture is ``runs/024-layout.png`` (and ``doc/layout.png``). It
shows the same cells as release 1.1, since the edit is two nets near the
south edge below T2 and T3.

Release and views
-----------------

On the same build, ``make views views-check VIEWS_BUILD=build/kmc_engine_eco``
wrote release 1.2's hand-off views and read every one back, and the
release run of the ECO's configuration passed every bar:

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty home) on 5e014f6, whose changes after 3ebd8bc
are documents and records, ended ``9 passed, 0 failed`` in 9 minutes. An
earlier CI on 3ebd8bc, run beside the whole sign-off, ended ``8 passed, 1
failed``: the equivalence check's changed netlist was left undecided at the
600 s budget (exit 2), which the check counts as a failure. Run again alone
it was found different in about 1.5 minutes.

Not run
-------

No SDF simulation of the scan sequence, no two-pulse capture and no pattern
generator ran (review rows C2, C4 and C6). The self-test was not simulated
with a memory gate's enable held shut (row C5).
