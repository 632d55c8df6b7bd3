Run 030: whole sign-off of release 1.5
======================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of
860dd4a, with ``build/`` linked to an empty folder. It synthesized, placed
and routed the area derivative from scratch (layout A2 of run 029 with the
ring and the 1.54 um M9 straps), ran the whole sign-off and then every own
check. The routed DEF has the same sum as the build that run 029 judged
(d1096feb...), so the layout repeats.

Sign-off
--------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1188 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  clocks       44 of 44 items passed, 1576 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 028)
     - release 1.5 (run 030)
   * - die area
     - 31,904.4 um2
     - 25,985.5 um2 (goal at most 26,000)
   * - core, utilization of the final layout
     - 30,337 um2
     - 24,572.8 um2, 68.6%
   * - setup, hold (worst of every mode and corner)
     - +44.9 ps, +13.1 ps
     - +34.7 ps (SS), +12.3 ps (FF)
   * - workload power at 909 ps
     - 38.89 mW
     - 37.99 mW (goal at most 39.6), 22.53 mW in the memories
   * - drop, the sign-off's own load
     - 2.51%
     - 2.03% VDD, 2.08% VSS
   * - clock latency, skew, slew
     - 228 ps, 14.5 ps, 31.5 ps
     - 207 ps, 19.6 ps, 38.4 ps
   * - port skew
     - 7.3 ps
     - 10.3 ps
   * - placed cells, cell area
     - 43,820, 6,442.7 um2
     - 44,085, 6,415.9 um2
   * - routed wire
     - 339,450 um
     - 353,487 um
   * - mutants, control mutants
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - lines, branches
     - 99.2%, 98.2%
     - 99.2%, 98.2%

The power is 0.9 mW lower although the wire grew by 4%, and the cell area is
27 um2 smaller.

Own checks
----------

Every own check passed but one, each with its failing case where it has one:

* ``check-layout`` 61 of 61: the outline, the die area of 25,985.5 um2, the
  site grid, 65.6% at the floorplan, SLVT 14.2%, 16 chains of 466 or 467
  flops. The copy in release 1.4's outline failed "die area at placement".
* ``check-constraints-final``, ``checks`` and ``checks-final``: equivalence
  of the placed and routed netlists with the RTL, the four-state reset check,
  the scan shift through 16 chains, 7,462 flops and 11 lockup latches.
* ``capture-check``: capture equals operation in all 7,462 registers.
* ``stuck-enables``: 695 of 704 found (686 of 690 on ``clk`` gates, 9 of 14
  on ``ring_clk`` gates), with 10 directed loads. The nine missed are the
  nine of release 1.4 (walker gates 9 and 10 stuck at 1, ring node gates 1 to
  5 stuck at 0), and the two releases detect the same set of faults.
* ``ir-check``: 2.54% at worst. ``ir-check-peak``: 2.76% at worst (17.38 mV,
  VDD, worst alignment with the nets swapped), at four bumps a rail.
* ``release-1.4-check``: release 1.4 built again from fbb22c6 has the sum of
  run 028's DEF, and a copy with one line changed failed.
* ``pin-order``: frozen 2 of 2, the ports and the pin order on each edge
  equal release 1.4's.
* ``memory-gates``: 23 of 23 runs agree (fault-free and 22 gates stuck at 0).
* ``bench-gates`` 12 of 12, with four changed RTL copies failing;
  ``mbist-proofs`` and ``mutant-proofs`` passed.
* ``timed-sim`` failed, so ``make signoff`` ended with an error.

Timed simulation
----------------

The scan shift and the timed capture passed at SS and FF. The test port
runs failed:

.. code-block:: text

   timed: test_port_FF FAIL, 13 s, 2 timing check violations after 1000 ps
   timed: test_port_SS FAIL, 33 s, no PASS line, the bench failed, 130 timing check violations after 1000 ps

At FF two setup checks fired at 10,584 ns on the first stage of the
TAP-to-core synchronizer (``u_tap_bridge.u_core_sync.meta[1]``), and the
testbench passed. At SS a setup check fired at 12,481 ns on the first stage
of the ring-to-core synchronizer (``u_ring_bridge.u_core_sync.meta``). The
simulator turned that flop unknown, STATUS read the state register as x100
at 14,288 ns, the unknown reached count bank 3's memory inputs, whose checks
fired 128 times, and the self-test result read unknown.

Both flops sample a signal of another clock. The benches run ``tck`` at
20 ns and ``ring_clk`` at 10 ns against ``clk`` at 909 ps, so the other
clock's edges drift through every phase of ``clk`` during a run, and whether
one of the few handshake edges lands in a 20 to 40 ps setup window depends on
the clock tree's latencies. The new tree moved them, and in release 1.4's
run none landed. The second stage of each synchronizer exists to give such
a sample a cycle to settle, and the sign-off's crossing check passed for all
of them, so the simulator's unknown is not a fault of the design.

Fix (f17459b, a32a3a5): the SDF of both corners leaves out the checks on
the D input of the ten synchronizer first stages that ``SYNC_FIRST_STAGE``
names (112 checks). Their clock, scan-input and scan-enable checks stay. On
the same routed netlist with run 030's parasitics, both test port runs then
passed with no check after 1 ns, and the short-clock runs still failed.
``make signoff`` ran again on this build with the fix (run 031).

Release run
-----------

``signoff run signoff/kmc_engine.toml --release --out build/signoff-release``
ran on run 030's build from a clean checkout of dd3a775, which holds run
030's recorded figures:

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views and CI
------------

``make views views-check`` passed on run 030's build. CI (``.ci/run`` with an empty HOME) on 860dd4a ended 12 passed,
0 failed.

Pin order across outlines
-------------------------

The sign-off's frozen check compares the pin order edge by edge, so it can
judge two outlines. Before the first placement it passed on the new
floorplan against release 1.4's DEF, and failed on a copy of that floorplan
with ``rd_data[0]`` and ``rd_data[100]`` swapped ("4 changes", each pin's
neighbour named).

What went unchecked
-------------------

The timed simulation runs the three clocks at fixed phases only, and the
synchronizers' first stages are now outside its checks. No pattern generator
ran. ``make ir-peak-liberty`` did not run on release 1.5.
