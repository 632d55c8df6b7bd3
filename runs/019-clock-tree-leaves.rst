019 Clock tree leaves
=====================

After run 018 the clock tree drew 4.24 mW over 797 buffers, more than the
gates had saved on it. The tree builder's report showed why:

.. code-block:: text

   [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 37.5 ps at the registers (the libraries' pace and -load_ratio; -max_slew sets another) and drive 64 pin(s) at most (the most that a leaf drives).
   [INFO CTS-0016]     Fanout distribution for the current clock = 1:27, 2:2, 3:15, 4:32, 5:28, 6:17, 7:20, 8:24, 9:74, 10:29, 11:13, 12:12, 13:44, 14:21, 15:40, 16:96, 17:56, ...
   [INFO CTS-0901]  Latency 188.8 - 244.9 ps, skew 56.1 ps, largest slew at a register 37.9 ps, wire 16768 um

The aim of 37.5 ps at the slow corner is the tool's own default, and it
kept the leaves to 9 to 17 registers. The sign-off limit on clock slew is
60 ps at the typical corner, where release 1.0 read 27.9 ps. We let leaves
aim at 55 ps at the slow corner (``-max_slew 55``) and raised the limit that
the builder holds at the registers from 60 to 70 ps. Nothing else changed,
on the placement of run 018.

.. code-block:: text

   [INFO CTS-0018]     Created 499 clock buffers.
   [INFO CTS-0901]  Latency 192.1 - 251.6 ps, skew 59.5 ps, largest slew at a register 56.3 ps, wire 16453 um

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - run 019
   * - ``clk`` buffers, of them leaves
     - 711, 575
     - 499, 420
   * - clock tree power (mW)
     - 4.24
     - 3.32
   * - clock gate power (mW)
     - 0.82
     - 0.91
   * - registers and combinational (mW)
     - 7.34 and 4.63
     - 7.23 and 4.56
   * - workload power (mW)
     - 37.69
     - 36.68
   * - ``clk`` mean latency, slow (ps)
     - 238.0
     - 247.6
   * - worst setup / hold after the ECO stage (ps)
     - 37.4 / 12.5
     - 37.0 / 12.8
   * - sign-off clocks (``--only power,clocks``)
     - not run
     - pass: latency 230 ps, skew 14.9 ps, slew 34.9 ps at TT

The other settings of the tree stay as they were, and we judged each from
the same report:

* Buffers: the kit's SLVT buffers BUFx4 to BUFx12 with a BUFx16f root. The
  leaves are BUFx6f almost throughout, and a larger leaf would drive more
  registers only at a slew that the aim now sets. LVT buffers would add
  latency, which the port budgets count against the tree, for a leakage
  saving of a few microwatts at the power corner.
* Wire layer: trunks on M5 to M7, estimated on M5. The tree's wire length
  barely moved (16,768 to 16,453 um), so the layer was not tried again.
  Its wire estimate is what the tree was balanced with since run 006.
* Skew: 30 ps, with the memories built 50 ps early as skew, as in release
  1.0.

Layout picture: 019-layout.png.
