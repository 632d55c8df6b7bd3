022 Whole sign-off of release 1.1
=================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of
commit a174edd (the RTL, flow and settings of run 020) and rebuilt the block
from the RTL in about 6 minutes. The routed DEF equals run 020's, line for
line. The whole run took 29.5 minutes.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 458 s
   PASS  power        5 of 5 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1079 s
   PASS  clocks       44 of 44 items passed, 1152 s
   PASS  mutants      2 of 2 items passed, 1152 s
   PASS  gatesim      24 of 24 items passed, 1174 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals read 35.252 mW against at most 36, 43 cycles a read, 2,561
self-test cycles and 31,904 um2 of die. The mutant check caught 26 of 30
over all modules (one more was proved equivalent and drawn again) and 16 of
20 in control logic. The data enables of run 020 moved the draw: the table
address mutant of release 1.0 is no longer drawn, and a control mutant of
the new k-mer enable (lane 4's valid bit held high in its enable) survives,
as review row E1 expected, since it only restores release 1.0's loading.

Own checks
----------

The project's checks ran after it in the same target. The layout check
(53 of 53, utilization 53.1%, SLVT 9.5% of 38,717 placed cells, chains of 466
or 467 flops), equivalence of the placed netlist with the clock gates
(``Verdict: EQUIVALENT``, and the changed netlist failed as it must), the
four-state reset check on RTL and placed netlist, the scan shift on the
placed and routed netlists and ``make ir-check`` passed. The constraint check
failed in bist mode:

.. code-block:: text

   Warning: There are 161 unclocked register/latch pins.
     u_ring_bridge.core_addr[0]$_DFFE_PP_/CLK
   Warning: There are 494 unconstrained endpoints.

The bist constraints hold the self-test select register, and through it the
enables of six gates that synthesis inferred on the ring bridge's command
registers, which refuse ring commands during a self-test. Those registers
take no clock in bist mode, and the endpoints behind them have no launching
clock. Release 1.0 kept them clocked through their multiplexers. The check
now lists the gates that case analysis holds shut and leaves out exactly
their 161 registers and the 494 endpoints whose every startpoint is one of
them (commit 78d371d). A copy of the self-test constraints without
``ring_clk`` must fail it. We ran ``make check-constraints`` again on the
same build at that commit, and it passed in all four modes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 017 (release 1.0)
     - run 022
   * - workload power (mW)
     - 40.10
     - 35.25
   * - memories / registers / clock tree and gates / combinational (mW)
     - 20.66 / 10.13 / 4.20 / 5.11
     - 20.67 / 6.06 / 4.54 / 3.98
   * - leakage, within the above (mW)
     - 1.88
     - 1.88
   * - worst setup (func, SS) / hold (FF) (ps)
     - +57.1 / +12.4
     - +44.8 / +12.1
   * - ``clk`` latency / skew / slew at TT (ps)
     - 224 / 11.8 / 27.9
     - 247 / 18.6 / 34.6
   * - port skew (ps)
     - 6.8
     - 9.7
   * - static drop in the sign-off, VDD / VSS
     - 1.59% / 2.55%
     - 1.85% / 2.07%
   * - ``make ir-check``, worst alignment
     - 2.82%
     - 2.49% (mirrored, VDD)
   * - placed cells / synthesized cells
     - 46,910 / 41,686
     - 43,621 / 35,949
   * - die (um2)
     - 33,011.9
     - 31,904.4
   * - wire length (um)
     - 346,258
     - 331,680

The worst setup path now runs inside the probe windows (an entry's valid bit
to an entry's data, 44.8 ps), and the worst hold is a scan input in the
ring bridge at FF (12.1 ps). The clock gating checks are timed: the
tightest at FF is ``res_ready`` to a result queue gate's enable (+304 ps).
The setup margin shrank by 12.3 ps against release 1.0, for 4.9 mW of power
(runs 018 to 020): the gates add their own delay and the leaves' slower
edges to the clock, and the enable paths end at a gate ahead of its
registers.

``make views views-check`` on the same build wrote every view and read each
back: the abstract and both timing models in OpenROAD, the netlist with
both SPEFs in a timing session for each of the four modes, and the GDS in
KLayout (1,052,002 instances of 299 cells, extent 225.936 x 141.210 um). The
copy of the functional constraints with a false path to a missing pin failed
it, as it must. The release run is recorded in the release note.

Layout picture: doc/layout.png, drawn from this run's DEF.
