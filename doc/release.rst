kmc_engine releases
===================

Each release hands ``kmc_engine`` to chip integration as a hard block,
placed sixteen times. Release 1.1 replaces release 1.0 and keeps its ports,
modes, pin edges and function. Its outline is smaller, so the chip
floorplan takes the new abstract. Release 1.2 is a metal-only change of
release 1.1 with the same cells, places, pins and outline, and changes
scan capture alone. Release 1.3 is a faster grade of release 1.2 with the
same pins and outline. Release 1.4 is release 1.3's layout with new
production-test collateral. Release 1.5 is the area derivative of release
1.4, with the same netlist in a smaller outline and new pin places, so it
is not a drop-in for release 1.4. Release 1.6 is a functional ECO of release
1.5 that adds the minimum score register, with release 1.5's outline, pins
and cell places. Release 1.7 mends three faults of release 1.6 in the RTL
and is a new layout in release 1.5's outline, with its pins.

Release 1.7
-----------

Release 1.7 has release 1.6's function with three repairs, each found by a
test written after release 1.6 (kmc_engine design review, rows H1 to H3):

* A self-test asked for while the run bit is clear, between the beats of a
  read, hung the engine until ``rst_n``. While a test is pending the port
  now takes the rest of an open read whatever the run bit (kmc_engine
  interface, section Test access port).
* The TAP took the instruction, and asked for snapshots and the self-test,
  on the rising ``tck`` edge that leaves Update-IR, half a period late. It
  now acts on the falling edge, as IEEE 1149.1 has it, so a test is asked
  for with ``tck`` stopped low, and the 40 ns window of a ring write held by
  a self-test request holds at every ``tck``.
* Five taxa of one count bank, hit in turn, slowed the engine to about 56
  cycles a read. Each count bank now drains the walk side's entries first.

The minimum score register and the earlier ``res_valid`` change are in the
RTL, and the layout is built from it by the flow of release 1.5 with the
same floorplan, grid, pins and settings. The outline and the pin places are
release 1.5's and 1.6's, so release 1.7 takes their place on the chip. The
cells, the clock tree, the chain order, the timing models and the abstract
are new, and production-test patterns must be generated again. Release
1.6's ECO files (``eco/``, ``flow/functional_eco.tcl``, ``flow/eco_patch.py``,
``flow/eco.mk`` and ``tools/eco_mutants.sh``) stay in the tree, outside the
build and CI, and run at commit 20e5cfb.

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of
a620d96 (run 038) ended SIGNOFF PASS with 28 checks passed, and every own
check passed with its failing cases failing.
Setup is +39.0 ps and hold +12.3 ps at 909 ps, the workload draws 37.99 mW,
the sign-off's drop is 2.04%, the bench runs 43 cycles a read on the
workload and 36 for five taxa of one count bank hit in turn, 26 of 30
mutants and 17 of 20 in control logic are caught, and the delivered RTL's
coverage is 99.2% of lines and 98.2% of branches. Release 1.7 is signed off
against the locked limits and its goals, with the starting utilization
departing from the specification as for release 1.5 (``signoff/pending``).

Two clean-checkout runs came before it. Run 036 failed the drop, 3.12% at a
count memory whose column had moved 0.162 um under an M9 strap's edge, and
the mutant check, which drew a mutant of the run bit within a read that no
run exercised. Run 037, with the columns kept clear of the straps and the
bench's new check, failed the electrical check on ``res_ready``, whose net
had taken three logic pins beside its buffer in the clock tree stage's
repair. The release run (``signoff run --release``) was not run.

How to rebuild releases from this checkout (releases 1.5 and 1.6 rebuild
from commit 20e5cfb, below):

.. list-table::
   :header-rows: 1

   * - release
     - command
     - result
   * - 1.7
     - ``make``, ``make signoff``
     - ``build/kmc_engine/final.def`` and ``final.gds``
   * - 1.4
     - ``make release-1.4-check``
     - release 1.4's DEF rebuilt from its commit, with run 028's sum


Release 1.6
-----------

The make targets and files named in this section are those of commit
20e5cfb, where release 1.6 is built.

Release 1.6 adds the minimum score of kmc_engine interface, section
Classification: a register at ring address 0x0004 (bits 10:0, reset 0 by
``rst_n``) below whose value a read's chosen path sum leaves the read
unclassified. With the register at 0 every result equals release 1.5's. It
is a functional ECO of release 1.5's routed database, so release 1.5's cells
keep their places and only the new logic was placed and routed:

* The RTL, reference model and bench changes are the patches in ``eco/``,
  which make applies to copies in the ECO's build folder. Release 1.5's RTL,
  constraints, bench and cases stay as they are, and release 1.5's layout
  scripts still rebuild its routed DEF with run 030's sum
  (``make release-1.5-check``).
* ``res_valid`` now falls with the core reset as ``rd_ready`` does. Releases
  1.0 to 1.5 still offered a waiting result at the third ``clk`` edge after
  ``rst_n`` falls (kmc_engine design review, row E8).
* The ECO stage (``make functional-eco``) synthesizes the patched RTL, finds
  the changed logic by simulating both netlists (``flow/eco_patch.py``),
  copies it into release 1.5's database, places the new cells beside their
  loads with every cell of release 1.5 locked, adds the eleven new flops to
  chains 14 and 15, hangs the new clock gate on a leaf of the ``clk`` tree,
  repairs and routes the changed nets and fills (kmc_engine plan, section
  Minimum score).
* The pins, the outline and the grid are release 1.5's, so the chip places
  release 1.6 where release 1.5 stood. The timing models, the netlist, the
  chain order and the abstract are new. The abstract's M9 obstruction now
  covers the whole block except the supply pins, where release 1.5 left the
  gaps between straps and the column from x 200.468 to 202.104 um open.
* Production-test patterns must be generated again from release 1.6's
  netlist and chain order, since two chains are longer.

Verdict
~~~~~~~

Release 1.6 passes the sign-off against the locked limits and its goals,
but one own check fails, so it is not signed off in full. ``make
signoff SIGNOFF_FLAGS=--record THREADS=8`` from a clean checkout of 96bf8c3
(run 035) rebuilt release 1.5 with run 030's DEF sum and ended SIGNOFF PASS
for it, 28 checks passed. It then ran the ECO stage, which gave run 034's
DEF, and the ECO's sign-off ended SIGNOFF PASS, 29 checks passed, with
every goal met (354 cells changed of 440, setup +15.3 ps, 38.01 mW with a
nonzero minimum). Every own check of both releases passed, the equivalence
proof of the ECO's routed netlist against the patched RTL among them, but
release 1.5's unchanged bench on release 1.6's netlists. Its ring run writes
0x0004 as an unused address and expects 0 back, which release 1.6 makes the
minimum score, so that run fails and stays listed in ``signoff/pending``.
The release run (``signoff run signoff/kmc_engine_eco.toml --release``)
on run 035's build ended SIGNOFF PASS, 30 checks passed, the record's 25
figures among them.

The first clean-checkout run (run 033) had built an ECO that never wrote
the minimum score. The patch script was corrected (b743f8f) and the
corrected ECO passed on the development build (run 034) before run 035.

Release 1.5
-----------

Release 1.5 puts release 1.4's engine into a die of 203.904 x 127.44 um
(25,985.5 um2) in place of 225.936 x 141.210 um (31,904.4 um2), at the same
909 ps clock and with the same RTL, constraints and synthesized netlist.
Sixteen engines take about 94,700 um2 less. The chip must take the new
abstract, timing models and pin places:

* The macro row keeps release 1.4's order and orientations along the north
  edge. The channels are as wide as their logic and a strap pair need,
  aligned to any pair of the grid, and the west band takes the rest
  (17.89 um in place of 37.33 um). The band under the macros is 39.0 um in
  place of 52.9 um (kmc_engine plan, section Area derivative).
* The pins keep their edges, layers, shapes and the order on each edge, in
  new places (``flow/pins.txt``, ``make pin-places``). ``make pin-order``
  holds the ports and the pin order to release 1.4's routed DEF.
* The grid gained a ring of VDD and VSS on M8 and M9 in the die margin, and
  its M9 straps are 1.54 um wide in place of 1.4 um. Without the ring, 4.3%
  of the bump array's alignments put only three bumps of a net on the grid,
  and the drop at 1.25 times the peak reached 3.42% (run 029).
* The starting utilization is 65.6% of the core, against the
  specification's 53%, which release 1.4 keeps. No cell can be cut, so this
  stands in ``signoff/pending``.
* The netlist is the same, so the scan chains, their order and the
  lockup latches (11 in place of 12) are new, and the chip's patterns must
  be generated again from release 1.5's netlist.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 028)
     - release 1.5 (run 030)
   * - die
     - 225.936 x 141.210 um, 31,904.4 um2
     - 203.904 x 127.44 um, 25,985.5 um2
   * - utilization at the floorplan
     - 53.1%
     - 65.6%
   * - setup, hold
     - +44.9 ps, +13.1 ps
     - +34.7 ps, +12.3 ps
   * - workload power at 909 ps
     - 38.89 mW
     - 37.99 mW
   * - drop at 1.25 times the peak, worst alignment
     - 2.65%
     - 2.76%
   * - cells of the final layout
     - 43,820
     - 44,085
   * - routed wire
     - 339,450 um
     - 353,487 um

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
860dd4a (run 030) built the layout from scratch and ended SIGNOFF PASS with
28 checks passed. Every own check passed with its failing cases, among them
the rebuild of release 1.4 with its DEF sum (``make release-1.4-check``) and
the ports and pin order against it (``make pin-order``, frozen 2 of 2),
except the timed simulation: its test port runs failed where a ``tck`` or
``ring_clk`` edge fell inside the setup window of a synchronizer's first
stage, which the simulator then made unknown. The first stages lost the
checks on their D input (f17459b, a32a3a5), a change of the check and not of
the design, and ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran again
at a32a3a5 on the same build, whose layout stages redid nothing (run 031).
It ended SIGNOFF PASS with 28 checks passed, and every own check passed,
the timed simulation among them. The recorded figures did not change.

``signoff run signoff/kmc_engine.toml --release --out build/signoff-release``
ran on run 030's build from a clean checkout of dd3a775, with the figures
that run 030 had just recorded, and ended as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1438 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every release bar passed, so release 1.5 is signed off against the locked
limits and its own goals. Its starting utilization of 65.6% departs from the
specification's 53% and stands in ``signoff/pending``. Its layout is that
of 860dd4a, whose clean checkout built it, and its release commit is
a32a3a5, which adds only the timed simulation's change. The commits after
it add documents and records. ``make views views-check`` passed on run
030's build, and CI passed on 860dd4a and on a32a3a5 (12 passed, 0 failed).

Rebuilding this and earlier releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release rebuilds from a checkout of its commit, with ``build/`` linked
to a scratch folder:

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - commands
   * - 1.6
     - 20e5cfb
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (builds release 1.5,
       then the ECO), ``make views views-check
       VIEWS_BUILD=build/kmc_engine_eco``
   * - 1.5
     - a32a3a5
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, ``make views
       views-check``
   * - 1.4
     - fbb22c6
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, ``make views
       views-check`` (``make release-1.4`` on ``main`` builds its routed DEF
       in ``build/release_1.4``, and ``make release-1.4-check`` compares its
       sum)
   * - 1.3
     - 899b497
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``, ``make views
       views-check``
   * - 1.2
     - 4c5693e
     - ``make capture-eco THREADS=8`` (``make release-1.2`` on ``main`` does
       this in ``build/release_1.2``)
   * - 1.1
     - e35def4
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``
   * - 1.0
     - 6e1bd3b
     - ``make signoff SIGNOFF_FLAGS=--record THREADS=8``


Release 1.4
-----------

Release 1.4 changes no mask. The RTL, constraints and flow scripts of the
layout are release 1.3's, and the routed DEF built from release 1.4 has
release 1.3's sum (d0af46de..., ``signoff/release_1.3.sha256``). What is
new is for the chip test team and for verification:

* Clock gating is specified (kmc_engine interface, section Clock gating),
  and the bench with the checkers written from it (``make bench-gates``)
  catches mutants 11, 13 and 23. Mutants 8, 13, 91 and 96 are proved equal
  at their units' ports (``make mutant-proofs``, ``make mbist-proofs``),
  case malformed_wide catches mutant 109, and control mutant 94 survives
  within the specification (kmc_engine verification, section Mutants).
* The self-test was simulated on the routed netlist with each of the 22
  memory clock gates stuck at 0, and in every run exactly the memory behind
  the gate failed (``make memory-gates``, review row C5).
* Directed capture loads raise the stuck enables found from 659 to 695 of
  704. The nine left are listed with their reasons (kmc_engine test
  descriptions, section Capture checks).
* Shift, launch and capture, the TAP and the self-test were simulated with
  SDF at SS and FF from the sign-off's parasitics (``make timed-sim``,
  tools README, section Timed simulation).
* Stage inputs are compared by content, so the build folder's spelling no
  longer restarts a stage.

No test found a fault in the design, so nothing was changed in the RTL and
the layout was not built again for a fix. The views are written from
release 1.3's layout, and ``make views views-check`` passed on run 028's
build. The scan patterns, chain order and netlist that the test team holds
for release 1.3 stay valid. The layout figures are release 1.3's, and run
028 measured the same: setup +44.9 ps and hold +13.1 ps, 38.89 mW at
909 ps, 43,820 placed cells.

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
fbb22c6 (run 028) ended SIGNOFF PASS with 28 checks passed, and every own
check passed, the new ones with their failing cases among them, as did
``make dropin`` (frozen, 4 of 4 against release 1.2) and ``make
release-1.3-check``. The routed DEF has release 1.3's sum.

``signoff run signoff/kmc_engine.toml --release --out build/signoff-release``
ran on the same build from a clean checkout of dcb9084, with the figures
that run 028 had just recorded, and ended as follows:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 841 s
   PASS  mutants      2 of 2 items passed, 1691 s
   PASS  sdc          40 of 40 items passed, 2126 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every release bar passed, so release 1.4 is signed off. Its release commit
is fbb22c6, whose clean checkout ran the whole sign-off. The commits after
it change no design file. They compare the equivalence check's changed copy
from reset (5afd5da), let CI stop when a tool is missing (de7e76f), and add
documents, the mutant table and the final ``signoff/pending``. CI passed on
bc0cdb0 with all of them (12 passed, 0 failed).

Release 1.3
-----------

Release 1.3 is the 1.1 GHz speed grade: ``clk`` at 909 ps in func, capture
and bist, at the same slow corner, and a drop-in replacement for release
1.2. It is built from RTL, with release 1.2's capture change folded into
``rtl/kmc_engine.sv``. The release commit is 899b497, and its
layout is that of runs 026 and 027 (the same routed DEF). The ports, the
pins' layers, shapes and places, their order and the outline are release
1.2's (``flow/pins_release_1.2.txt``). Inside the outline the cells, the
clock tree and the grid changed: M8 in every rail gap over the cells, a
second stack on every rail stack and an M9 pair along the west edge
(run 025).

Figures
~~~~~~~

From run 027: setup +44.9 ps at SS and hold +13.1 ps at FF in every mode;
38.89 mW of workload power at 909 ps (goal 39.6 mW), 22.52 mW of it in the
memories; 43,820 placed cells; a drop of 2.51% in the sign-off and at most
2.65% at 1.25 times the peak load at 909 ps over every bump alignment;
capture equal to operation in all 7,462 registers, and 659 of 704 stuck
enables found. Cycle counts are those of release 1.2.

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The clock is 909 ps. The read and result ports keep 400 ps and 450 ps
  outside, which leaves 479 ps and 429 ps inside.
* Pins, order and outline are release 1.2's, so the accelerator's floorplan
  of sixteen engines does not change. The M9 straps moved with the new
  west pair, so the abstract is new, as are the timing models, SPEF,
  netlist, chain order and GDS.
* Scan patterns must be generated from release 1.3's netlist and chain
  order.

Verdict
~~~~~~~

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean checkout of
899b497 (run 027) ended SIGNOFF PASS with 28 checks passed, and every own
check passed, among them ``make ir-check-peak`` (2.65% at the worst),
``make dropin`` (frozen, 4 of 4) and ``make release-1.2-check``. ``make
views views-check`` passed on the same build.

``signoff run signoff/kmc_engine.toml --release --out build/signoff-release``
ran on the same build, in the clean checkout of 899b497, with the figures
that run 027 had just recorded, and ended as follows:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 757 s
   PASS  sdc          40 of 40 items passed, 1455 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every release bar passed, so release 1.3 is signed off. The commits after
899b497 change documents, run records and the run table, and add ``make
ir-peak-liberty``, which the sign-off does not run, so release 1.3 rebuilds
from the release commit as below. The routed DEF's sum was the same before
and after the release run.

Release 1.3 holds the bench fixed, so mutants that survive it stay
until the bench can change. We listed them afterwards in ``signoff/pending``
under a key of the project's own (``mutant_survivors``). The release run was
repeated on the same build from a checkout of 01e02b8 with that row, and
ended SIGNOFF PASS with the same 29 checks, the record among them.

Run 026, from 9b39f46, had ended SIGNOFF FAIL on the sdc check alone, since
its configuration still asked half of 1.0 ns of the scan ports outside
shift. Commit 4eb8827 set that budget to 454 ps without touching the layout.

Release 1.2
-----------

Release 1.2 is the capture ECO of run 024, built from a clean checkout of
commit 3ebd8bc. Release 1.1's masks are taken as final: ``make`` rebuilds
its routed database from the frozen RTL, constraints and flow, and
``flow/capture_eco.tcl`` moves one pin on it, the input of ``scan_mode``'s
input buffer onto the ``scan_en`` tree. The clock gates' test enable is then
``scan_en`` alone, so a scan capture pulse loads every register as one
cycle of operation does (review row G1). The RTL change is
``eco/capture_test_enable.patch``, applied by make to a copy of the frozen
RTL. **The block is signed off:** both configurations end SIGNOFF PASS in
run 024, every own check passes, and nothing is open.

Figures
~~~~~~~

From run 024: no cell added, removed, resized or moved, two nets routed
again (``scan_mode`` and ``net2163``), M6 to M9 and V5 to V8 unchanged;
setup +44.8 ps and hold +12.1 ps in every mode and corner, equal to release
1.1's; 35.25 mW of workload power; a drop of at most 2.80% at 1.25 times
the peak load over every bump alignment; capture equal to operation in all
7,462 registers, and 651 of the 704 stuck enables of the 352 register gates
found by 64 random loads a clock (none in release 1.1).

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The abstract, outline, pins and timing are those of release 1.1. The
  netlist, the SPEF files and the GDS differ by the one connection and its
  two nets.
* Scan patterns must be generated again from the netlist of release 1.2, and
  must launch off capture, with ``scan_en`` changing only while the clocks
  are low (kmc_engine test, section Scan).
* ``scan_mode`` is read by nothing. Drive it as before or tie it.

Delivered and rebuilding
~~~~~~~~~~~~~~~~~~~~~~~~

The views are written by ``make views VIEWS_BUILD=build/kmc_engine_eco``
from the build of run 024 and read back by ``make views-check``. From a
clean checkout of the release commit, with ``build/`` linked to a scratch
folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record THREADS=8
   make views views-check VIEWS_BUILD=build/kmc_engine_eco
   signoff run signoff/kmc_engine_eco.toml --release

The first command rebuilds release 1.1, checks its routed DEF against
``eco/release_1.1.sha256``, builds the ECO and runs both sign-offs with the
project's own checks.

Verdict
~~~~~~~

``signoff run signoff/kmc_engine_eco.toml --release`` ran on the build of
run 024, in its clean checkout of 3ebd8bc, with the figures that run had just
recorded, and ended as follows:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 232 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every release bar passed. The commits after 3ebd8bc change documents, run
records and ``runs/signoff.csv`` only, so release 1.2 rebuilds from the
release commit as above.

Release 1.1
-----------

Release 1.1 is the routed layout of run 022, built from a clean checkout of
commit a174edd. It recovers power at the same function and cycle timing:
synthesis turns register enables into 348 clock gates, the lanes' compare
registers, the table banks' output words and the extractor's k-mers load
only behind their valid bits, the clock tree's leaves drive more registers,
and the outline is sized again at 53% starting utilization for the smaller
netlist (runs 018 to 020). **The block is signed off:** the whole sign-off
ends SIGNOFF PASS, and nothing is open.

Figures
~~~~~~~

From run 022: 35.25 mW of workload power at TT (40.10 mW in release 1.0),
20.67 mW of it in the memories; setup +44.8 ps and hold +12.1 ps in every
mode and corner; 43,621 placed cells on a die of 225.936 x 141.210 um
(31,904.4 um2); a static drop of 1.85% (VDD) and 2.07% (VSS) in the
sign-off and at most 2.49% at 1.25 times the peak over every bump alignment;
43 cycles a read on the workload and 49 with five paths in one count bank;
a memory self-test of 2,561 cycles; 26 of 30 mutants caught (16 of 20 in
control logic). The memories' timing and power rest on their typical
Liberty, so those figures are estimates.

Changes for chip integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The outline shrinks from 229.824 x 143.640 um to 225.936 x 141.210 um.
  Pins keep their edges, and their positions are in the new LEF.
* The power now follows activity more closely: 348 inferred clock gates
  close while their registers' data do not change. Their test enable
  follows ``scan_en`` or ``scan_mode``, as the memory gates' does, so every
  gate is open in shift and in capture (kmc_engine test, section Scan).
* The timing models and SPEF are those of run 022's layout.

Delivered and rebuilding
~~~~~~~~~~~~~~~~~~~~~~~~

The views are as for release 1.0 below, written by ``make views`` from the
build of run 022 and read back by ``make views-check``. From a clean
checkout of the release commit, with ``build/`` linked to a scratch folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record THREADS=8
   make views views-check
   signoff run signoff/kmc_engine.toml --release

Verdict
~~~~~~~

``signoff run signoff/kmc_engine.toml --release`` ran on commit 7f426ef,
whose build is that of run 022 (the commits after a174edd change the
project's constraint check, documents, comments and run records only), and
ended as follows:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS kmc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every release bar passed, and the figures of ``runs/signoff.csv`` matched
the layout (record, 20 of 20). Release 1.1 is commit e35def4, whose changes
after 7f426ef are documents only, and it rebuilds from a checkout of it. Its layout also rebuilds from every later commit,
whose frozen RTL, constraints and flow give the same routed DEF, as
``make release-check`` compares (run 023).

Release 1.0
-----------

Release 1.0 handed ``kmc_engine`` to chip integration as a hard block. It is
the routed layout of run 017, built from a clean checkout of commit 8200876
with the commands below. **That block was not signed off.** The whole
sign-off ended SIGNOFF OPEN with one open item, and the release bars of the
sign-off command failed on it (see its verdict).

Delivered
~~~~~~~~~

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
~~~~~~~

From run 017: setup +57.1 ps and hold +12.4 ps in every mode and corner,
46,910 placed cells on 33,011.9 um2, 40.1 mW of workload power, a static
drop of 1.59% (VDD) and 2.55% (VSS) in the sign-off and at most 2.82% at
1.25 times the peak over every bump alignment, 43 cycles a read on the
workload and 49 with five paths in one count bank, and a memory self-test
of 2,561 cycles. DRC ran on the sign-off's 69 sampled windows, and the
memories' timing and power rest on their typical Liberty, so those figures
are estimates.

Open
~~~~

* Mutants: 25 of 30 caught over all modules against 26 (17 of 20 in control
  logic pass). Four survivors change only idle clock and read activity or an
  address mapping and stay undecided within the sign-off command's proof
  limits, which its ``patience`` setting did not raise. One needs more k-mers
  in flight than the credits allow. The row in ``signoff/pending`` is marked
  as a limit of the command, and no own check stands in for it.

Rebuilding
~~~~~~~~~~

Release 1.0 is commit 6e1bd3b, whose build is that of commit 8200876. It
rebuilds from a checkout of that commit, with ``build/`` linked to a scratch
folder. The later commits change its outline, RTL and flow, so a checkout of
``main`` gives release 1.1 instead.

.. code-block:: sh

   git checkout 6e1bd3b
   make signoff SIGNOFF_FLAGS=--record THREADS=8
   make views views-check
   signoff run signoff/kmc_engine.toml --release

Verdict
~~~~~~~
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
