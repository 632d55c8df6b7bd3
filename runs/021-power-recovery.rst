021 Power recovery on paths with slack
======================================

With the goal met in run 020 (35.25 mW), we tried the last step of the
power work: cells on paths with slack taken to a smaller size or a higher
threshold voltage. The tree stage ran the layout tool's power recovery
after setup repair (``repair_timing -recover_power 100 -setup_margin 40``),
on the build of run 020 and nothing else changed.

.. code-block:: text

   [INFO RSZ-0051] Resized 22997 instances: 3378 up, 0 up match, 1899 down, 17720 VT
   [INFO RSZ-0051] Resized 4107 instances: 595 up, 0 up match, 290 down, 3222 VT

.. list-table::
   :header-rows: 1

   * - figure
     - run 020
     - run 021
   * - workload power (mW)
     - 35.252
     - 35.245
   * - combinational (mW)
     - 3.98
     - 3.96
   * - leakage (mW)
     - 1.876
     - 1.875
   * - SLVT share of the routed cells
     - 9.1%
     - 8.4%
   * - worst setup / hold after the ECO stage (ps)
     - 32.0 / 12.9
     - 47.3 / 13.3

It saved 7 uW. At the power corner (TT) the cells leak 0.07 mW in all, and
the memories 1.80 of the 1.88 mW of leakage, so a higher threshold has
nothing left to recover. Most of the dynamic power of the logic sits in
registers and the tree, which sizing on data paths does not touch. We left
the step out of the flow, so the margins of run 020 stand, and the SLVT share
stays at 9.1% of the routed cells (limit 32%).
