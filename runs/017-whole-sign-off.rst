017 Whole sign-off after the closure
====================================

The layout was built from a clean checkout of commit 8200876 and signed off whole with
``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (24 minutes from synthesis to the last own
check). It carries the memory clock gates, the two fixes after freeze (run 016), the fixed
outline, the grid of run 014 with its second M8 pair, and the ECO stage of run 013, which here
added 421 hold buffers and resized 53 cells after the route (hold at FF in the flow's timing
from 9.7 to 12.6 ps, 948 nets routed again in 0.9 s, no marker).

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  clocks       44 of 44 items passed
   PASS  power        5 of 5 items passed     40.1 mW, 20.7 mW in the memories
   PASS  ir           2 of 2 items passed     VDD 1.59 %, VSS 2.55 % (17.8 mV)
   PASS  drc          3 of 3 items passed     note: the deck ran on 69 of the die's 345 windows
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  goals        3 of 3 items passed
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF OPEN kmc_engine (not signed off): 27 passed; open: mutants

The project's own scripts all passed after it: ``layout checks: 53 met, 0 missed``, every
mode's constraints, equivalence, the four-state reset check and the scan shift on the placed
netlist and on the routed one (16 chains, 7,458 flops, 11 lockup latches), and ``make
ir-check`` with 0 of 10 alignments over 18.9 mV (worst 17.78 mV, 2.82%, mirrored on VDD).

.. list-table::
   :header-rows: 1

   * - figure
     - run 012
     - run 017
   * - setup / hold, every mode and corner (ps)
     - +47.1 / +10.2
     - +57.1 / +12.4
   * - clock latency / skew / slew
     - 213 ps / 14.0 ps / 27 ps
     - 224 ps / 11.8 ps / 27.9 ps
   * - placed cells
     - 46,194
     - 46,910
   * - die area (um2)
     - 33,011.9
     - 33,011.9
   * - workload power / memories (mW)
     - 87.6 / 74.8 (whole run, memories with the per-macro figure added)
     - 40.1 / 20.7 (steady part)
   * - sign-off drop VDD / VSS
     - 5.60% / 5.82%
     - 1.59% / 2.55%
   * - ``make ir-check`` worst alignment
     - 3.85%
     - 2.82%
   * - mutants over all modules
     - 24 of 30
     - 25 of 30
   * - workload / walkbank_long cycles a read
     - 44 / not run
     - 43 / 49
   * - router markers, DRC violations
     - 0, 0
     - 0, 0

What stays open is the mutant row, a tool row: the four survivors that change only idle clock
and read activity or an address mapping stay undecided within the command's proof limits, which
patience did not raise (run 016), and mutant 6 needs more k-mers in flight than the credits
allow. No own check stands in for them.

Not checked: DRC outside the 69 sampled windows, timing with other than typical memory views
(the note on slack marks memory paths as estimates), glitch power, and dynamic drop.
