kmc_engine release 1.0
======================

Release 1.0 hands ``kmc_engine`` to chip integration as a hard block, placed
sixteen times. It is the routed layout of run 017, built from a clean
checkout of commit 8200876 with the commands below. **The block is not
signed off.** The whole sign-off ends SIGNOFF OPEN with one open item, and
the release bars of the sign-off command fail on it (see Verdict).

Delivered
---------

``make views`` writes these into ``build/kmc_engine/views/``, and ``make
views-check`` reads each of them back with the open tools (runs/015, section
Final layout):

* the GDS, merged with the standard cells (the memories stay abstract, since
  the kit has no layout for them);
* the LEF abstract, Liberty timing models at SS and FF for the functional
  mode, and SPEF at both extraction corners;
* the scan-inserted netlist and the chain order file (16 chains, 7,458
  flops, 11 lockup latches);
* plain SDC for the modes func, shift, capture and bist.

The documents for the chip team are the integration notes
(``doc/integration.rst``) and the test descriptions (``doc/test.rst``). The
TAP and self-test runs of the bench pass on the routed, scan-inserted
netlist in the sign-off's gate-level simulation (gatesim, 24 of 24 in run
017), and ``make scan-shift-final`` shifts through every chain of it.

Figures
-------

From run 017: setup +57.1 ps and hold +12.4 ps in every mode and corner,
46,910 placed cells on 33,011.9 um2, 40.1 mW of workload power, a static
drop of 1.59% (VDD) and 2.55% (VSS) in the sign-off and at most 2.82% at
1.25 times the peak over every bump alignment, 43 cycles a read on the
workload and 49 with five paths in one count bank, and a memory self-test
of 2,561 cycles. DRC ran on the sign-off's 69 sampled windows, and the
memories' timing and power rest on their typical Liberty, so those figures
are estimates.

Open
----

* Mutants: 25 of 30 caught over all modules against 26 (17 of 20 in control
  logic pass). Four survivors change only idle clock and read activity or an
  address mapping and stay undecided within the sign-off command's proof
  limits, which its ``patience`` setting did not raise. One needs more k-mers
  in flight than the credits allow. The row in ``signoff/pending`` is marked
  as a limit of the command, and no own check stands in for it.

Rebuilding
----------

From a clean checkout, with ``build/`` linked to a scratch folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record THREADS=8
   make views views-check
   signoff run signoff/kmc_engine.toml --release

Verdict
-------
``signoff run signoff/kmc_engine.toml --release`` ran on commit 7fb5f15,
whose build is that of run 017 (the commits after 8200876 change documents
and run records only), and ended as follows:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  record       20 of 20 items passed
   SIGNOFF FAIL kmc_engine (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At a release an open item fails, so the verdict is SIGNOFF FAIL on the mutant
count alone. Every other check passed, and the figures of ``runs/signoff.csv``
matched the layout (record, 20 of 20). Release 1.0 is therefore cut from a
block that is not signed off, with the mutant count as its one open item.
