027 Whole sign-off and release run of release 1.3
==================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of 899b497, the commit that sets the scan port budget outside shift to
454 ps in the sign-off configuration. It rebuilt the layout from synthesis
(the routed DEF has the same sum as run 026's, d0af46de...), ran the whole
sign-off, every own check and the drop-in check against release 1.2 built
again from its commit. ``make views views-check`` and the sign-off with
``--release`` followed on the same build.

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  power        5 of 5 items passed, 705 s
   PASS  slack        84 of 84 items passed, 920 s
   PASS  drc          3 of 3 items passed, 935 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  clocks       44 of 44 items passed, 1495 s
   PASS  sdc          40 of 40 items passed, 1496 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one check that failed in run 026, sdc, passes with the 454 ps budget.
Every figure equals run 026's, and ``runs/signoff.csv`` was written again
with the same content.

.. list-table:: Worst slack (ps), setup / hold
   :header-rows: 1

   * - mode
     - SS
     - TT
     - FF
   * - func
     - +44.9 / +32.4
     - +164.5 / +19.5
     - +227.6 / +13.1
   * - capture
     - +44.9 / +32.4
     - +164.5 / +19.5
     - +227.6 / +13.1
   * - bist
     - +44.9 / +32.4
     - +164.8 / +19.5
     - +228.5 / +13.1
   * - shift
     - +650.9 / +32.4
     - +743.9 / +19.5
     - +793.3 / +13.1

Other figures: 38.89 mW of workload power at 909 ps (goal 39.6 mW),
22.52 mW of it in the memories; drop 1.89% on VDD and 2.51% on VSS at the
sign-off's load; clock latency 228 ps, skew 14.5 ps, slew 31.5 ps, port
skew 7.3 ps; 43,820 placed cells; global route overflow of 2 tracks on 2
gcell edges (``global_route.log``; the run table's row of run 026, for
the same layout, gives 3) and no router violation; 0 DRC violations on 69 of 345 windows;
mutants 26 of 30 and 16 of 20; lines 99.2% and branches 98.2%; 43 cycles a
read, 49 on the walk-bound run and 2,561 self-test cycles.

Own checks
----------

Every own check passed, each with its failing case failing as it must, and
each figure equals run 026's:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-layout``
     - 53 met, 0 missed: utilization 53.1%, SLVT 14.9% of 39,321 placed
       cells, 16 chains of 466 or 467 flops. The copy with T0 turned fails
   * - ``make check-constraints-final``
     - every mode on the final database, both bad copies fail
   * - ``make checks``, ``make checks-final``
     - placed and routed netlists proved equal to the RTL, and the copy
       whose gates follow ``scan_mode`` proved different; four-state reset
       checks pass and the changed RTL fails; scan shift through all 16
       chains passes and the swapped chain file fails
   * - ``make capture-check``
     - all 7,462 registers agree for both pulses; the ``scan_mode`` copy
       differs in 5,808 registers (``clk``) and 198 (``ring_clk``)
   * - ``make stuck-enables``
     - 659 of 704 faults detected (35 enables at 0 in every capture, 5 at 1,
       5 where no register would change); none on the ``scan_mode`` copy
   * - ``make ir-check``
     - worst 2.13% (VDD, worst alignment with nets swapped), 0 of 10 over 3%
   * - ``make ir-check-peak``
     - worst 2.65% (16.70 mV, VDD, worst alignment with nets swapped),
       0 of 10 over 3%; walker cells scaled by 1.9231 (52% climbing)
   * - ``make release-1.2-check``
     - release 1.2 rebuilt from 4c5693e, its DEF equal to the recorded sum;
       a changed copy fails
   * - ``make dropin``
     - frozen 4 of 4 (ports, pins, pin order, outline against release 1.2)

The drop with the memories at their Liberty power over the peak window, as
information for the integration notes, was taken by ``make ir-check`` on
this build with the peak window's power table and ``IR_MEMORY_MW`` set to
the table (the settings that ``make ir-peak-liberty`` passes):

.. code-block:: text

   ir_drop: 83.31 mW in all, 54.12 mW of it in memories; 43820 cells by name
   ir_drop: 1223 cells scaled from 0.927 to 1.783 mW
   signoff          VDD       38.34     6.09  u_count_path.g_bank[0].u_bank.g_side[1].u_table.u_macro
   signoff          VSS       50.10     7.95  u_count_path.g_bank[0].u_bank.g_side[0].u_table.u_macro
   worst            VSS       59.94     9.51  u_count_path.g_bank[0].u_bank.g_side[0].u_table.u_macro
   worst_swapped    VDD       45.53     7.23  u_count_path.g_bank[0].u_bank.g_side[1].u_table.u_macro
   limit 18.90 mV (3% of 0.63 V), 10 of 10 over it

All ten cases were analysed. The worst points are count memories, whose
Liberty power at the peak is far above the specified 0.66 mW. The
specification's target takes the specified figures, so this drop is not a
miss of the target; the integration notes give it to the chip's grid
budget. A first reading on an older power table of the same DEF, before
``make ir-peak-liberty`` was written, differed by up to 0.1 mV.

Views and the tightest port
---------------------------

``make views views-check`` passed on this build: the abstract (43 VDD and
44 VSS straps on M9, 331 signal pins), both timing models, the netlist
(43,834 instances, 14 of them memories), the chain order (7,462 scan flops,
12 lockup latches), both SPEFs, the four modes' SDC and the GDS were read
back, and the SDC with a constraint on a missing pin failed as it must.

To give the integration notes the tightest port, we read the hand-off views
in OpenSTA (the kit's SS Liberty, ``kmc_engine.v``, the slow SPEF and the
func SDC) and took the worst setup slack through each port. This was a
command typed for this record, not a check of the project:

.. code-block:: text

   port res_ready 53.3
   port scan_in[10] 72.0
   port scan_in[6] 88.7
   port rd_bases[0] 90.2

Release run
-----------

``signoff run signoff/kmc_engine.toml --release --out build/signoff-release``
ran on the same build, in the clean checkout of 899b497, with the figures
that run 027 had just recorded, and ended as follows:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 757 s
   PASS  sdc          40 of 40 items passed, 1455 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant check passes, with the same survivors as since run 022. The
bench is locked for this release, so we listed them in ``signoff/pending``
under the key ``mutant_survivors`` with their reasons, and repeated the
release run on this build from a checkout of 01e02b8 with that row. It ended
as the first:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS kmc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI and incidents
----------------

CI (``.ci/run`` with an empty HOME, in a clean checkout of eafa9b7, which
adds only ``make ir-peak-liberty`` to 899b497) ended 9 passed, 0 failed in
506 s, run beside this run's own checks. On 9fc41a4, which adds the
documents and the ``signoff/pending`` row, it ended 9 passed, 0 failed in
489 s.

While the release run was reading this build, a command given with the
build folder as an absolute path saw the stage inputs differ and started
the placement stage again in it. We stopped it within a minute. It had
removed ``place.odb`` and ``place.def``, which the own checks had already
read. The sign-off reads only ``synth.v``, ``final.def`` and ``final.gds``,
which it did not touch (the DEF's sum was d0af46de... after the release
run as before), so the release run stands. The build folder no longer holds
the placed database.

Not run
-------

The layout picture of run 026 stands for this run, because the DEF is the
same. The drop with the memories at their Liberty power is information, not
a target, and is not judged.
