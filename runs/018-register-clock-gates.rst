018 Register clock gates
========================

Release 1.0 drew 40.1 mW on the workload's steady window (run 017). Besides
the memories, most of it went to registers and the clock tree: 4,614
registers with an enable were flops with a multiplexer feeding them back,
and they took their clock in every cycle (5.7 mW), the 3,020 others 4.5 mW
and the tree 4.2 mW.

Synthesis now turns every enable shared by 4 to 32 register bits into a
clock gate of the kit's gate cell (``ICGx1_ASAP7_75t_R``). It ties the test
enable of these gates low, and the floorplan stage joins it to the net of
the instantiated gates' test enable (``scan_en`` or ``scan_mode``):

.. code-block:: text

   Note: [SEQ-011] module kmc_engine: 274 clock gates for 4351 bits, of which 0 keep a multiplexer; no gate for 50 bits in small sets and 0 with a late or untimed enable
   scan: 274 inferred clock gates joined to test enable _3299_

Of the 274 gates, 267 are on ``clk`` (24 of them behind the walkers' and the
self-test sequencer's own gates) and 7 on ``ring_clk``. None is on
``tck``, whose registers reset asynchronously and keep their multiplexers.
The netlist lost 5,600 cells, mostly the multiplexers (41,700 to 36,065).
The rest of the flow was unchanged, and the tree was built through the
gates.

Power on the workload (sign-off ``--only power`` on this build, TT corner,
steady window 84,580 to 88,391 ns). Run 017's register split is the one of
its power report, by the kind of register.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - run 017
     - run 018
   * - memories
     - 20.66
     - 20.67
   * - registers with an enable (018: behind an inferred gate)
     - 5.7
     - 2.74
   * - other registers
     - 4.5
     - 4.60
   * - clock tree buffers
     - 4.16
     - 4.24
   * - clock gates
     - 0.04
     - 0.82
   * - combinational
     - 5.11
     - 4.63
   * - leakage, within the above
     - 1.88
     - 1.91
   * - total
     - 40.10
     - 37.69

Clocks and timing after the ECO stage (the flow's own report, extracted
routes):

.. list-table::
   :header-rows: 1

   * - figure
     - run 017
     - run 018
   * - ``clk`` mean latency, slow / fast (ps)
     - 239.3 / 153.7
     - 238.0 / 151.8
   * - ``clk`` spread of arrivals, slow / fast (ps)
     - 53.7 / 43.4
     - 55.8 / 38.2
   * - clock buffers
     - 370
     - 797
   * - worst setup / hold (ps)
     - 42.9 / 12.6
     - 37.4 / 12.5
   * - hold cells, tree stage and ECO stage
     - 478 and 421
     - 665 and 1,012

The spread counts the memories, which are clocked about 50 ps early. The
gates doubled the clock buffers, because the tree builder put leaves behind
most of them, so the tree drew a little more than before. Most of the hold
cells sit on scan inputs between neighbours of a chain that are now on
different gates. They draw 0.09 mW, since scan inputs move only with the
registers' own outputs.

The saving was 2.4 mW, short of the 4.1 mW that the target of 36.0 mW
needs. The largest registers that still loaded in every cycle were the
lanes' compare words and fingerprints, the table banks' output words and
the extractor's k-mers (3.2 mW, run 020). A review of the plan for the gates
is in the review table, rows G1 to G7.

Layout picture: 018-layout.png.
