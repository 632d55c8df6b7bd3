014 M9 pairs at half the floorplan's pitch
==========================================

The layout of run 012, rebuilt with the committed scripts from the same netlist, failed
``make ir-check`` at 7 of 10 alignments, with a worst of 24.23 mV (3.85%) at the mirror image
of the worst alignment with the nets swapped. There each net is fed from four bumps, and a
point of the core can lie 112 um from the nearest one. The three earlier grid attempts
(runs 008, 009 and 011) were aimed at the memories under the sign-off's load.

Where the drop is
-----------------

The voltage files of the rebuild show two parts. At ``mirror_swapped`` on VSS the whole south
east of the block, far from the four VSS bumps, lies at 16 to 21 mV, so most of the drop is
spent in M8 and M9 before the current reaches a rail. On top of that come peaks of 3 to 6 mV at
the north ends of the channels east of T1, CA and P0 and in the east edge of the channel east
of CA beside CB, mostly at leaf clock buffers:

.. code-block:: text

   mirror_swapped   VDD       22.77     3.61  FILLER_513_3739 (204.1200, 140.6700)  FAIL
   mirror_swapped   VSS       24.23     3.85  clkbuf_leaf_12_clk (173.5020, 54.0000)  FAIL

To weigh the layers, we set the resistance of one group at a time to a thousandth in a copy
of the drop script and ran the two mirrored alignments again:

.. list-table::
   :header-rows: 1

   * - resistance taken out
     - mirror VDD (mV)
     - mirror VSS (mV)
     - mirror_swapped VDD (mV)
     - mirror_swapped VSS (mV)
   * - none
     - 20.66
     - 23.30
     - 22.77
     - 24.23
   * - M8, M9 and V8
     - 10.64
     - 10.82
     - 10.64
     - 10.82
   * - V1 to V7 (rail and memory stacks)
     - 14.00
     - 15.49
     - 13.79
     - 13.40
   * - M1 and M2 (rails)
     - 15.20
     - 18.21
     - 18.21
     - 15.93

Every group matters, and the mesh most. We read the causes as:

- M9 carries the current across the block, but each net had a 1.6 um strap every 9.6 um,
  17% of the layer. The 0.14 um M8 straps at 1.62 um give each net 9% of M8 across them.
  Over the cell areas, which hold the west band, the south half and the channels, nothing else
  carries the current sideways.
- A rail meets a stack of its net only under an M9 strap of that net, once every 9.6 um. In the
  channels the rows reach up to 6 to 8 um from the only stack of their net (the channel east of
  T1 has rows from 86.4 to 98.2 um and its VSS strap at 90.18 um). The rail of M1 and M2
  has about 28 ohm/um and the single-cut stack to M9 about 80 ohm, and a leaf clock buffer
  draws 40 uA at one point at the specified load.
- The north ends of the channels have grid on one side only, and the worst alignments put no
  bump north of y = 102 um.

Fix
---

The M9 pairs now repeat at half the pitch that the floorplan sets (4.8 um), with 1.4 um straps
1.0 um apart. Two pairs of 1.4 um straps with 1.0 um between all of them fill the 9.6 um pitch,
as far as the spacing of straps of 1.0 um and wider allows. Each net has 29% of M9, and a rail
meets a stack of its net every 4.8 um. The floorplan still sizes its channels for one pair of
1.6 um straps, so the die, the core and every macro stay where they were (the floorplan log and
the macro placements are the same as before). The narrow M9 straps of run 011 over the
memories found no room between the new pairs, so the memory grid no longer lays them. The
memory stacks now land on the core straps.

We tried the candidates first on the grid alone. The same grid commands ran on the rebuild's
routed placement with its signal wiring removed, and the drop script ran on the result, without
a new placement or route.

.. list-table::
   :header-rows: 1

   * - trial grid
     - mirror VDD / VSS (mV)
     - mirror_swapped VDD / VSS (mV)
     - note
   * - M8 straps between every pair of rails (0.54 um pitch)
     - not read
     - not read
     - every memory stack was blocked, memories cut off (PSM-0069)
   * - M9 straps of 3.8 um, pairs at 9.6 um
     - 17.70 / 17.60
     - 17.25 / 17.02
     - mesh better, rail stacks as before
   * - M9 straps of 1.4 um, pairs at 4.8 um
     - 13.20 / 11.13
     - 12.89 / 11.38
     - worst 14.94 mV over all ten cases
   * - M9 straps of 0.96 um, pairs at 3.2 um
     - 12.57 / 13.47
     - 13.52 / 11.88
     - no better, three times the rail stacks
   * - pairs at 4.8 um and M8 on four of six rail gaps
     - not read
     - not read
     - half the count memories' stacks lost, 35 and 38 mV at the sign-off's load

Wider M8 needs room that the rails' stack pads and the memories' stacks take, so M8 is as
before.

Results
-------

Both layouts come from the same netlist with ``make route gds picture``, the rebuild at eight
threads and the new layout at four.
``make ir-check`` took the cell powers of the sign-off's power report on the rebuild
(``--only power``, 73.8 mW). On the rebuild all 46,194 powered cells were matched by name, and
on the new layout all but seven, which took their master's mean. Both came to 33.2 mW at the
specified load, 17.25 mW of it in memories.

.. list-table::
   :header-rows: 1

   * - alignment
     - net
     - rebuild (mV)
     - rebuild (%)
     - M9 pairs at 4.8 um (mV)
     - M9 pairs at 4.8 um (%)
   * - signoff
     - VDD
     - 15.77
     - 2.50
     - 10.67
     - 1.69
   * - signoff
     - VSS
     - 17.12
     - 2.72
     - 9.57
     - 1.52
   * - worst
     - VDD
     - 19.98
     - 3.17
     - 14.17
     - 2.25
   * - worst
     - VSS
     - 19.27
     - 3.06
     - 14.56
     - 2.31
   * - mirror
     - VDD
     - 20.66
     - 3.28
     - 13.21
     - 2.10
   * - mirror
     - VSS
     - 23.30
     - 3.70
     - 11.20
     - 1.78
   * - worst_swapped
     - VDD
     - 18.43
     - 2.92
     - 14.94
     - 2.37
   * - worst_swapped
     - VSS
     - 19.91
     - 3.16
     - 12.95
     - 2.06
   * - mirror_swapped
     - VDD
     - 22.77
     - 3.61
     - 12.99
     - 2.06
   * - mirror_swapped
     - VSS
     - 24.23
     - 3.85
     - 11.38
     - 1.81

.. code-block:: text

   worst_swapped    VDD       14.94     2.37  FILLER_504_2873 (157.3290, 138.5100)  pass
   worst            VSS       14.56     2.31  clkbuf_leaf_23_clk (204.1740, 140.4000)  pass
   limit 18.90 mV (3% of 0.63 V), 0 of 10 over it

The worst points are still the north ends of the channels east of CA and P0, now 4 mV under
the limit. At ``mirror_swapped`` the clock buffer ``clkbuf_1_0_0_clk`` in the channel east of
T1 fell from 14.2 to 6.9 mV on VDD and from 16.4 to 8.6 mV on VSS, and ``clkbuf_leaf_12_clk``
beside CB from 24.2 to 10.2 mV on VSS.

.. list-table::
   :header-rows: 1

   * - layout
     - setup (ps)
     - hold (ps)
     - overflow after hold repair
     - router markers
     - sign-off drop VDD
     - sign-off drop VSS
   * - rebuild
     - 30.1
     - 10.3
     - none (7 tracks before the last iterations)
     - 0
     - 34.3 mV, 4.90%
     - 36.1 mV, 5.16%
   * - M9 pairs at 4.8 um
     - 48.8
     - 10.0
     - none (1 track before the last iterations)
     - 0
     - 31.2 mV, 4.46%
     - 35.2 mV, 5.03%

The extra rail stacks take 1.5% of the global router's tracks (4,091,729 against 4,155,473),
and its tightest area, in the channel east of CA, went from 93% to 95% of what detailed
routing can fill. The routed layout has 530,210 vias against 524,521. On the new layout the
sign-off passed ``grid``, ``routing``, ``drc`` and ``slack``:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 301 s
   PASS  drc          3 of 3 items passed, 761 s
   PASS  slack        84 of 84 items passed, 495 s
   figures: period_ns=1 setup_slack_ns=0.062085 hold_slack_ns=0.010152

Each pad now covers three straps of its net where it covered one or two, so ``flow/bumps.py``
wrote a new [power] table with 242 VDD and 220 VSS feed points (110 and 100 before). The
sign-off ran ``--only grid,power,ir`` with that table.

Still open
----------

- The sign-off's own drop still fails its 3% at 0.7 V, at the count memories, which it loads
  with 5.51 mW each of Liberty power (61 of its 73.8 mW are in memories):

  .. code-block:: text

     fail drop/VDD: 4.4607 % (at most 3), 31.2 mV at u_count_path.g_bank[0].u_bank.g_side[0].u_table.u_macro (151.61, 127.392)
     fail drop/VSS: 5.0261 % (at most 3), 35.2 mV at u_count_path.g_bank[2].u_bank.g_side[0].u_table.u_macro (151.61, 70.848)

  With the same loads, the drop script read 31.1 and 35.1 mV on this layout, 13.5 and 18.8 mV
  with M8 taken out and 20.0 and 27.0 mV with M9 taken out. So the limit there is M8, which
  carries a count memory's current to the bumps west and east of the count columns. With every
  memory at half its Liberty power, the same script reads 16.0 and 18.1 mV (2.28% and 2.59%) on
  this layout, against 17.3 and 19.1 mV on the rebuild.
- The M9 strap that lies across the west edge of CA gets no stack from the memories' VSS pins,
  as before (pdngen reports them as obstructed or overlapping and rips them up), so each CA
  memory has 12 VSS stacks against 24 in CB. Without the narrow straps the CA memories have 20 to 24 VDD
  stacks where they had 30 to 36.
- The drop script used the cell powers of the rebuild's layout, matched by name. The sign-off's
  power stage did not run on the new layout apart from ``--only grid,power,ir``.
- DRC ran on the 69 windows of 345 that the sign-off draws, and LVS did not run. The straps
  now lie across the edges of every memory column.
- The grid trials ran on the rebuild's placement and were not routed. There, pdngen placed some
  memory stacks differently from the flow, which builds the grid before placement.

Second M8 pair
--------------

The figures above used the cell powers of the whole workload run. The sign-off now counts the
workload's steady part only (run 016), whose cells draw about half as much again, and on the
gated layout with this grid ``make ir-check`` then read 3.32% on VDD at the mirrored alignment
(9 of 10 alignments passed). The worst points were leaf clock buffers at the west edge of the
core, and the drop map showed the whole south-west quarter at 15 to 21 mV, rising by about
10 mV from the nearest VDD bump at (104, 52) um westwards. That is sideways current in M8, which
had one 0.14 um strap of each net in every six rail gaps.

A second M8 pair now fills two more of the six gaps (offset 0.675 um), which doubles each net's
M8 and keeps every rail's stacks. Over the memories the new straps cover more of the memories'
stacks, which the lower memory power since the clock gates can spare. Same netlist, steady-part
cell powers of each layout:

.. list-table::
   :header-rows: 1

   * - alignment / net
     - one M8 pair (mV, %)
     - two M8 pairs (mV, %)
   * - signoff VDD / VSS
     - 10.46 (1.66) / 10.73 (1.70)
     - 9.46 (1.50) / 10.20 (1.62)
   * - worst VDD / VSS
     - 16.45 (2.61) / 15.35 (2.44)
     - 13.12 (2.08) / 12.67 (2.01)
   * - mirror VDD / VSS
     - 20.89 (3.32) / 14.31 (2.27)
     - 17.78 (2.82) / 11.88 (1.89)
   * - worst_swapped VDD / VSS
     - 16.25 (2.58) / 16.51 (2.62)
     - 14.22 (2.26) / 12.67 (2.01)
   * - mirror_swapped VDD / VSS
     - 17.44 (2.77) / 17.80 (2.83)
     - 13.92 (2.21) / 15.64 (2.48)
   * - sign-off ir VDD / VSS (3% of 0.7 V)
     - 1.39% / 1.70%
     - 1.59% / 2.55%

Every alignment now passes. The sign-off's VSS drop rose at the count memory CA1, whose VSS
stacks the new straps partly cover; it stays under 3%. The detailed route ended with no marker,
and the ECO stage added 421 hold buffers (hold at FF from 9.7 to 12.6 ps in the flow's timing).
DRC and LVS of this grid run only in the whole sign-off (run 017).
