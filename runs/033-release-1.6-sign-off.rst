Run 033: whole sign-off of releases 1.5 and 1.6 from a clean checkout
=====================================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of c2a8c34 in a build folder of its own. It rebuilt release 1.5's layout
from synthesis, ran release 1.5's sign-off, and then release 1.5's own
checks beside the ECO's stage, sign-off and checks. While release 1.5's
sign-off ran, the checkout was moved to 100b0d0 (09:08), 03e73d0 (09:21)
and c419eb2 (09:29), which change only the ECO's patch script, its make
rules and its frozen table, so the ECO stage began at c419eb2. Release 1.5's
part reads none of those files.

Release 1.5
-----------

The routed DEF has run 030's sum, and ``make release-1.5-check`` passed with
its changed copy failing. The sign-off ended:

.. code-block:: text

   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 030's: setup +34.7 ps, hold +12.3 ps, 37.99 mW, 2.08%
of drop, 44,085 cells and 353,487 um of wire.

Release 1.5's own checks ran beside the ECO's branch. When this record was
written (11:20) these had passed with their failing cases: check-layout,
check-constraints-final, checks, checks-final, capture-check,
stuck-enables, ir-check, ir-check-peak, release-1.5-check, release-1.4-check
(release 1.4 rebuilt from its commit with run 028's sum) and pin-order
(frozen 2 of 2), and memory-gates. The timed simulation, bench-gates and the
proofs were still running and their outcome is not recorded here.

Release 1.6
-----------

The ECO stage added 230 cells and removed 111, and the sign-off of its
layout failed:

.. code-block:: text

   FAIL  equiv  fail registers: 11 of 7682 registers' next states differ from the synthesised
                netlist: u_regs.min_score[0], u_regs.min_score[10], u_regs.min_score[1], ...
   fail final/test=ring,seed=8: BENCH FAIL at 206237.097 ns: result port: read 14 gave
        0781e0015dd8000e (... taxon 1496 score 43 unclassified 0 ...), expected 0781e0400000000e
        (... unclassified 1 ...)
   SIGNOFF FAIL kmc_engine_eco (not signed off): 23 passed; failed: gatesim, equiv, rtl, power,
   ir, goals

The minimum score was never written in the ECO's netlist, so every read
scored as with a minimum of 0. A write to 0x0004 needs a start, a write and
the exact address in one cycle, which no run of the patch script's random
values set, so the script had taken the new clock gate's enable by value
from a net equal to the core reset alone. The power check runs the workload
on the final netlist and failed with it, and the drop and goals followed.
Every other check passed, frozen (6 of 6, the 111 removed gates listed)
among them.

The fix (b743f8f) builds the logic in front of the new registers and gate
whole, down to registers, ports and memory outputs. The ECO's own checks
were stopped after this sign-off, since they would have run on a netlist
known to be wrong, and run 034 took the fixed ECO through the sign-off and
the own checks.
