026 Whole sign-off of release 1.3
=================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout of
9b39f46. It rebuilt the layout (the same routed DEF as the working build,
sum d0af46de...), ran the sign-off and every own check, and rebuilt release
1.2 from its commit for the drop-in check.

.. code-block:: text

   PASS  slack        84 of 84 items passed, 764 s
   PASS  power        5 of 5 items passed, 896 s
   PASS  ir           2 of 2 items passed, 1068 s
   PASS  mutants      2 of 2 items passed, 1076 s
   PASS  gatesim      24 of 24 items passed, 1186 s
   FAIL  sdc          34 of 40 items passed, 1387 s
         fail input_delay/func: scan_in[0], scan_in[13], scan_in[14] and 1 more: [0, 0.454] ns against
         the mean clock arrival at SS (min at most 0, max at least 0.5)
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL kmc_engine (not signed off): 27 passed; failed: sdc

The constraints give the scan ports half of 909 ps outside shift, and the
configuration still asked half of 1.0 ns. Commit 4eb8827 sets the budget to
454 ps. The layout does not read the file, so the build stands; the sign-off
with ``--release`` started on it and had not ended when this record was
written.

Figures: setup +44.9 ps (SS) and hold +13.1 ps (FF) in func, capture and
bist, shift setup +650.9 ps; 38.89 mW (goal 39.6), 22.52 mW in the memories;
drop 2.51% at the sign-off's load; clock latency 228 ps, skew 14.5 ps, slew
31.5 ps, port skew 7.3 ps; 43,820 placed cells; mutants 26 of 30 and 16 of 20.

Own checks, all passed: check-layout (53.1%, SLVT 14.9%, 16 chains of 466 or
467), check-constraints on the final database, equivalence of the placed and
routed netlists (the routed one with ``scan_mode`` free; the copy whose gates
follow ``scan_mode`` ended NOT-EQUIVALENT as required), four-state reset
checks, scan shift on both netlists, capture-check (all 7,462 registers
agree; the ``scan_mode`` copy differs in 5,808 and 198 registers),
stuck-enables (659 of 704 found; 35 enables at 0 in every capture, 5 at 1,
5 with no register that would change), ``make ir-check`` (worst 2.13%),
``make ir-check-peak`` (worst 16.70 mV, 2.65%, VDD at the worst alignment
with nets swapped; cells 65.97 mW over the peak window), release-1.2-check
(sum equal) and dropin (frozen 4 of 4).

As information for chip integration, the drop at 1.25 times the peak with
the memories at their Liberty power over the peak window reads 6.09% at the
sign-off's alignment (VDD), only that case was read. The specification's
target uses the specified memory estimates.

Not run in this session: CI, and the reading of ``make views views-check``,
which was started on this build and had not ended.
