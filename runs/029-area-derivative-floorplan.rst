Run 029: floorplans of the area derivative
==========================================

Release 1.5 puts release 1.4's netlist into a die of 203.904 x 127.44 um
(25,985.5 um2) in place of 225.936 x 141.210 um. We built three floorplans
of that outline through routing, each from the same synthesized netlist at
four to eight threads, and judged them at placement, global route and after
the ECO stage. The plan's section Area derivative derives the outline.

Attempts
--------

* A1 keeps release 1.4's row, orientations and channel rules. The channels
  are aligned to the floorplan's M9 pitch, and the grid's first strap stood
  4.5 um inside the core (commit 54d0146).
* B turns T0 to face the west band, back to back with T1, and sizes the
  channels with the scan swap's growth and both halos (not committed).
* A2 is A1 with each channel aligned to any pair of the grid, which lays
  two pairs in each pitch, and the first strap kept within 1.5 um of the
  core's west edge (commit 6e9ff51). Its grid then got a ring in the die
  margin and wider M9 straps (below).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 028 build)
     - A1
     - B
     - A2
   * - west band, T0 channel (um)
     - 37.33, 13.30
     - 15.30, 13.30
     - 17.19, 2.18
     - 17.89, 9.09
   * - placement worst setup (ps), endpoints under 50 ps
     - -10.2, 230
     - -24.5, 169
     - +8.3, 322
     - -82.8, 114
   * - global route overflow (max H / max V / total)
     - 2 / 0 / 2
     - 1 / 0 / 4
     - 0 / 0 / 0
     - 1 / 0 / 15
   * - after repair at global route: setup, hold (ps), hold cells
     - +27.0, +10.0, 1,167
     - +25.9, +10.1, 1,118
     - +31.8, +10.0, 1,422
     - +20.7, +10.1, 1,236
   * - routed wire after the ECO stage (um)
     - 339,450
     - 356,329
     - 373,780
     - 353,714
   * - router violations after the ECO stage
     - 0
     - 2
     - 312
     - 0
   * - after the ECO stage: setup, hold (ps)
     - +44.9, +13.1
     - +31.3, +12.5
     - +40.4, +12.7
     - +32.8, +12.8

Placement timing is taken with ideal clocks, scan flops, clock gates, 30 ps
of uncertainty and before timing repair. A2's worst placed path is a chain
of three full adders in the probe crossbar (three FAx1 at 170 to 190 ps
each, 3 fF loads), which the repair after the tree sizes (+31.1 ps there).
Its wires are short, so the floorplan does not set it.

A1's two violations were M4 spacing between P1's corner and a supply stack
at (185.0, 125.2). B's 312 were minimum-area faults on M9 supply pieces at
its strap pitch of 9.60 um. A2 routed without a violation.

A2's global route overflowed by one track in 15 gcell edges on M6, over CB3
and just west of it (x 148 to 153 um, y 11 to 30 um), where the count
banks' nets cross the column to the band under the parent tables. Detailed
routing cleared them.

Choice
------

B had the most setup margin and no overflow, but 10% more routed wire and
300 more hold buffers than release 1.4, against a power goal with 1.8% of
headroom (38.89 of 39.6 mW). A2 keeps release 1.4's orientations and its
wire within 5% of release 1.4's, and routed clean, so the release
continues from A2. On A2 the sign-off's slack, electrical, power and ir
checks passed (``--only``): 38.86 mW and a drop of 2.03% at the sign-off's
alignment.

Drop at three bumps a rail
--------------------------

A fresh review of the plan estimated the drop at the worst alignment (three
bumps a rail) at 3.3 to 3.4% from a sheet model. We solved it on A1's
placement instead, with release 1.4's cell powers over the peak window
(``make ir-check-peak`` in release 1.4's own build: walkers scaled by 1.92,
memories at 1.1 times their specified power), at 1.25 times:

.. code-block:: text

   worst            VDD       16.24     2.58  u_probe_path.u_extractor.kmer[129]$_DFFE_PP_ (4.5090, 40.2300)  pass
   mirror           VDD       17.97     2.85  u_probe_path.u_extractor.kmer[129]$_DFFE_PP_ (4.5090, 40.2300)  pass
   worst_swapped    VSS       15.97     2.53  rebuffer1277 (9.5310, 23.7600)  pass

The placed DEF has no clock tree or hold buffers, so 2,187 of its cells took
their master's mean power and the tree's power is short. The worst points
lay west of the first M9 strap, at 4.5 um inside the core, which A2 moved to
1.5 um.

On A2's routed layout, with its own powers over the peak window (``make
ir-check-peak``, 48.38 mW in all, 18.97 mW in the memories), the check
failed at three bumps a rail:

.. code-block:: text

   worst            VDD       21.57     3.42  clkbuf_0_u_probe_path_u_probe_xbar__00051_ (29.9700, 19.1700)  FAIL
   mirror           VDD       21.55     3.42  clkbuf_0_u_probe_path_u_probe_xbar__00051_ (29.9700, 19.1700)  FAIL

The drop map showed 3 to 4 mV under the nearest VDD bump at (100, 52) and
a steady rise over 80 um of M8 and M9 to 20 to 22 mV in the south-west
band, so the mesh and not the rails or stacks set it. M8 already fills
every rail gap over the cells, with 0.14 um between rails, so M8 had no room.
The three-bump alignments arise because the M9 straps spanned 196.1 um, less
than four bump pitches, so a column of bumps could fall outside them at both
edges. Two changes followed, each solved again on the routed layout with
A2's peak powers:

.. list-table::
   :header-rows: 1

   * - grid
     - fewest bumps a rail
     - worst case
   * - A2 as routed
     - 3
     - 21.57 mV, 3.42% (worst, VDD)
   * - ring of both nets on M8 and M9 in the die margin, joined to the
       straps (M9 from 0.94 to 202.96 um)
     - 4
     - 18.95 mV, 3.01% (mirror_swapped, VDD)
   * - that, with the M9 straps 1.54 um wide in place of 1.4, and the ring
       0.36 um outside the core
     - 4
     - 17.34 mV, 2.75% (worst_swapped, VDD)

Timing moved with the grid, since the wider straps take other via places:
after the ECO stage setup +26.4 ps and hold +12.7 ps, against +32.8 and
+12.8 ps. Both routes were free of violations. The release is built from the
last grid (commit aea71b8).

What went unchecked
-------------------

B's and A1's layouts were not signed off. Power and drop were not solved on
B.
