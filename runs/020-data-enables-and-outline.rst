020 Data register enables and the outline at 53%
================================================

After run 019 the workload drew 36.68 mW against the goal of 36.0 mW. The
power report of run 018 named the registers that still took their clock in
every cycle. The largest groups, all loaded whether their data were valid
or not:

.. list-table::
   :header-rows: 1

   * - registers
     - bits
     - mW (run 018)
   * - lane compare words
     - 640
     - 0.96
   * - table bank output words
     - 512
     - 0.75
   * - extractor k-mers
     - 310
     - 0.59
   * - lane delay line fingerprints
     - 300
     - 0.56
   * - lane compare fingerprints
     - 100
     - 0.23

Each group is read only behind a valid bit, so we gave each an enable in the
RTL (an RTL change after freeze, plan section RTL freeze): a compare stage
loads behind the valid bit that enters it, a table bank's word in the cycle
after a functional read, and a k-mer with the step that makes its lane
valid. Synthesis then gated them too. The bench passed all 17 items with the
same figures as before (43 and 49 cycles a read, 2,561 self-test cycles, the
same steady window). A reviewer of the change worked the cases through the
RTL and simulated the old and new units side by side, and found no port
difference (review rows E1 to E3).

The gates took the floorplan's cells from 6,302 um2 (release 1.0) to
5,802 um2 after the scan swap, 51.3% of the old core, which the layout
check fails against the 53% starting utilization. We sized the 1.6:1
outline again at 53%: die 225.936 x 141.210 um (31,904 um2 against the
goal of 33,100), core 2.16 um inside. The floorplan script placed the
macros and channels by the same rules, and the straps moved with them:

.. code-block:: text

   floorplan: cells 5802.2 um2 after the scan swap, macros 10299.5 um2, core 30337.0 um2, utilization 53.1%, die 225.936 x 141.210 um
   floorplan: M9 strap pairs at a pitch of 10.16 um from 6.264 um
   floorplan: west band 37.33 um

Synthesis inferred 348 gates over 6,295 bits. Power on the workload
(sign-off ``--only power``, TT, same window), with the tree settings of run
019:

.. list-table::
   :header-rows: 1

   * - group (mW)
     - run 017
     - run 019
     - run 020
   * - memories
     - 20.66
     - 20.67
     - 20.67
   * - registers with an enable (019 and 020: behind an inferred gate)
     - 5.7
     - 2.69
     - 4.71
   * - other registers
     - 4.5
     - 4.54
     - 1.35
   * - clock tree buffers
     - 4.16
     - 3.32
     - 3.26
   * - clock gates
     - 0.04
     - 0.91
     - 1.28
   * - combinational
     - 5.11
     - 4.56
     - 3.98
   * - leakage, within the above
     - 1.88
     - 1.88
     - 1.88
   * - total
     - 40.10
     - 36.68
     - 35.25

.. list-table::
   :header-rows: 1

   * - figure
     - run 019
     - run 020
   * - ``clk`` buffers
     - 499
     - 692
   * - ``clk`` mean latency, slow / fast (ps)
     - 247.6 / 158.1
     - 265.2 / 165.7
   * - worst setup / hold after the ECO stage (ps)
     - 37.0 / 12.8
     - 32.0 / 12.9
   * - hold cells, tree stage and ECO stage
     - 798 and 899
     - 1,052 and 1,162
   * - SLVT share of the routed cells
     - 10.5%
     - 9.1%

The combinational logic fell by 0.6 mW as well. The hash, the compare logic
and the return crossbar now see still inputs while their data are invalid,
which we take to be the cause. The report was not split further. The 74 new gates brought the clock buffers back up, and
most of them are leaves behind a gate.

Layout picture: 020-layout.png.
