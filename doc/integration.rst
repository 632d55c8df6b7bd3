kmc_engine integration notes
============================

The engine is hardened once as one flat block in ASAP7, and the chip places
sixteen copies of it. Each copy connects to the chip through a read stream on
its west edge, a result stream on its east edge, the register ring on its
north edge and the test pins on its south edge. The behaviour at these ports
is specified in kmc_engine interface, and the tests through them are
described in kmc_engine test descriptions. These notes give what the chip
needs from the hand-off alone.

The figures come from the last whole sign-off (run 012) and from the
hand-off views of run 015, which were written from a layout rebuilt with the
scripts of run 012 (the same 46,194 placed cells). A change under way gates
each memory's clock with its enables. It changes the clock tree, the
memories' power and the drop, so every figure below that names run 012 or
run 015 will be refreshed from the final sign-off.

Views
-----

``make views`` writes the hand-off views from the routed layout into
``build/kmc_engine/views/``, and ``make views-check`` reads every one of them
back with OpenROAD, OpenSTA and KLayout (run 015).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``kmc_engine.gds``
     - the routed layout merged with the standard cells' layouts. The
       memories have no layout in the kit and stay empty cells
       (``fakeram_256x128``, ``fakeregfile_64x64``)
   * - LEF
     - ``kmc_engine.lef``
     - abstract: signal pins on the edges, VDD and VSS as M9 straps,
       obstructions
   * - Liberty
     - ``kmc_engine_slow.lib``, ``kmc_engine_fast.lib``
     - timing models for SS 0.63 V 100 C and FF 0.77 V 0 C, functional
       mode, with the port budgets' arcs and the clocks ``clk``,
       ``ring_clk`` and ``tck``
   * - netlist
     - ``kmc_engine.v``
     - the scan-inserted netlist as routed, without taps and fillers
   * - chain order
     - ``kmc_engine_scan_chains.txt``
     - one block a chain with its ports, length and lockup latches
   * - SPEF
     - ``kmc_engine_slow.spef``, ``kmc_engine_fast.spef``
     - parasitics, one file per corner
   * - SDC
     - ``kmc_engine_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - each mode's constraints as the routed block reads them, as plain SDC

The netlist links against the kit's LVT, RVT and SLVT cells and the two
memory views of the kit. The SDC files name objects of that netlist only and
source nothing.

Outline and pins
----------------

The block is 229.824 x 143.640 um (33,011.9 um2) with its origin at the
lower left corner, and the core sits 2.16 um inside the outline. Signal pins
are 0.024 x 0.084 um shapes that touch the outline, on M4 on the west and
east edges and on M5 on the south and north edges. Positions below are pin
centres along the edge, taken from the routed DEF of run 015.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - count
     - span along the edge (um)
   * - west
     - ``rd_data[127:0]``, ``rd_tag[15:0]``, ``rd_bases[6:0]``,
       ``rd_valid``, ``rd_last``, ``rd_ready``
     - M4
     - 154
     - y 34.188 to 62.892
   * - east
     - ``res_data[63:0]``, ``res_valid``, ``res_ready``
     - M4
     - 66
     - y 49.836 to 56.364
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - M5
     - 70
     - x 31.116 to 41.580
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``
     - M5
     - 34
     - x 4.524 to 189.516
   * - south
     - ``tck``, ``trst_n``, ``tdi``, ``tms``, ``tdo``
     - M5
     - 5
     - x 92.556 to 120.684
   * - south
     - ``clk``, ``rst_n``
     - M5
     - 2
     - x 114.444 and 115.980

The ring's input and output pins both stand at the west end of the north
edge, so neighbouring copies chain along their north edges.

The abstract covers M1 to M8 whole, because the block's signals use M1 to M7
and its supply straps M8, so chip wiring goes around the block. On M9 it
shows VDD and VSS as 24 straps each, 1.6 um wide and running the core's
height (at least y = 2.15 to 141.49 um). VSS straps are centred at
x = 3.78 + 9.6k um and VDD straps at x = 6.38 + 9.6k um (k = 0 to 23). The
narrow straps over the memories are M9 obstructions and no bump site.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk``
     - 1.0 ns, 10 ns in scan shift
     - asynchronous to the others in operation
   * - ``ring_clk``
     - 10 ns
     - asynchronous to ``clk`` in operation, in phase with it in scan shift
   * - ``tck``
     - 20 ns at the shortest
     - asynchronous to both

Every mode has 30 ps of setup and 8 ps of hold uncertainty, derates of 0.95
and 1.05, and 0.90 and 1.10 on the memories, whose only view is typical.
Clock crossings between ``clk`` and the other two clocks are handshakes
behind two-flop synchronizers and are bounded to 1 ns without hold.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - ``clk`` period
     - use
   * - func
     - 0
     - 0
     - 1 ns
     - operation, memories on their functional ports
   * - bist
     - 0
     - 0
     - 1 ns
     - memory self-test, memories behind the self-test
   * - shift
     - 1
     - free
     - 10 ns
     - scan shift, ``clk`` and ``ring_clk`` in phase
   * - capture
     - 1
     - 0
     - 1 ns
     - scan capture at core speed

The clock tree of run 012 had 213 ps of insertion delay, 14.0 ps of skew and
27 ps of clock slew. The timing models carry the insertion delay of each
clock, so a chip tree balanced to the models meets the block's own.

Port budgets and drivers
------------------------

Each port is driven by a BUFx2_ASAP7_75t_L and loaded with 4 fF in every
mode. The delays outside the block are counted from the mean clock arrival
at the block's registers, so the clock tree's insertion delay is not charged
to them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside, max (min 0)
     - modes
   * - ``rd_*``, both directions
     - ``clk``
     - 400 ps
     - func, capture, bist
   * - ``res_*``, both directions
     - ``clk``
     - 450 ps
     - func, capture, bist
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - all
   * - ``tdi``, ``tms``
     - ``tck`` rising
     - 10 ns
     - all
   * - ``tdo``
     - ``tck`` falling
     - 10 ns
     - all
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk``
     - 5 ns
     - shift
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 500 ps
     - func, capture, bist
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 1 ns to the synchronizer, no hold or removal check
     - all
   * - ``trst_n``
     - none
     - 10 ns, no hold or removal check
     - all

The budgets belong to the block alone and are not a split of a path between
two copies. The chip must time each ring hop and each TAP hop from one copy
to the next with the copies' timing models, its own wire and the clock skew
between the copies.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 40 ns (four ``ring_clk`` cycles)
     - the read path, lanes, count banks, walkers, result queue, control
       register and self-test, then clears both count tables in 64 cycles.
       Table contents are kept
   * - ``ring_rst_n``
     - 40 ns
     - the ring node and the fetch buffer
   * - ``trst_n``
     - 20 ns (one ``tck`` cycle)
     - the TAP, to Test-Logic-Reset with IDCODE

The resets may be asserted alone or together, in any order, and the
specification (kmc_engine interface, section Resets) gives what the other
domains see. ``rst_n`` and ``ring_rst_n`` pass through two-flop synchronizers
of their own clocks on both edges, so ``clk`` and ``ring_clk`` must run while
they are held and for two cycles after. Samples at the first two rising
edges after a reset pin changes are still handled as before the change. A
ring node in reset drops the words that reach it, which cuts the ring for
every copy after it, so the chip should reset the ring nodes together and
send the first frame so that its first word reaches each copy at the third
``ring_clk`` edge after the reset rises, or later. The chip's test controller
should keep ``trst_n`` high for one ``tck`` cycle after an update that asks
for a snapshot or a self-test, because the request may be dropped otherwise.

Register ring
-------------

The host drives ``ring_in_*`` of the first copy, each copy's ``ring_out_*``
drives the next copy's ``ring_in_*``, and the last copy's ``ring_out_*``
returns to the host. Each copy passes a word on one ``ring_clk`` cycle after
it arrives, so a word goes round sixteen copies in sixteen cycles. Counting
the copies from 0 at the host's output, a frame sent with hop count k reaches
copy k with hop count 0, and that copy carries out its command. A frame sent
with hop count 16 is taken by no copy and returns with 0, which checks the
length of the ring.

The target sets reply bit 0 when it takes a write or a read and bit 1 when it
refuses one. A copy refuses while its previous write or read is still being
carried out (about 11 ring cycles after a write, as the testbench found),
while ``rst_n`` is asserted or the count tables are being cleared, and while
a self-test is pending or running. A refused command has no effect, and the
host reads the reply bits when the frame returns and sends the command
again. A fetch is never refused. A command taken just before a core reset is
carried out after it, but one taken while ``rst_n`` and ``ring_rst_n``
overlap can be lost, so a host that resets either side repeats its last
command once both are out of reset.

Test access port
----------------

The sixteen TAPs form one chain, as described in *JTAG boundary scan: from
board-level interconnect test to production and field diagnosis*, section 4.
The chip's controller drives ``tdi`` of the first copy, each copy's ``tdo``
drives the next copy's ``tdi``, and the last ``tdo`` returns to the
controller. ``tck``, ``tms`` and ``trst_n`` go to all copies.

* Each copy adds 4 bits to the instruction chain, 64 bits in all, and each
  captures 0b0001, so shifting the instruction chain checks its length.
* After Test-Logic-Reset every copy selects IDCODE, so the data chain is
  16 x 32 = 512 bits. All copies return the same IDCODE, and a copy is known
  only by its place in the chain.
* A copy that is not addressed is put in BYPASS and adds one bit.
* ``tdo`` is driven low outside the Shift states and never floats, so the
  copies' ``tdo`` pins must be chained and cannot be joined.

The scan ports of the sixteen copies are separate, 16 chains a copy.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - workload power of one copy at TT
     - 87.6 mW
     - sign-off of run 012
   * - of it in the fourteen memories
     - 74.8 mW
     - sign-off of run 012
   * - of it in the standard cells
     - 12.8 mW
     - the two lines above
   * - 256 x 128 memory, Liberty
     - 2.82 mW
     - the kit's Liberty at 1.0 GHz
   * - 64 x 64 memory, Liberty
     - 5.51 mW
     - the kit's Liberty at 1.0 GHz
   * - 256 x 128 memory, specified
     - 1.5 mW
     - specification
   * - 64 x 64 memory, specified
     - 0.6 mW
     - specification

The Liberty figures are 1.345 pJ on each edge of each memory clock, with
the clock running every cycle, and 128.9 uW of leakage. The count memory
(64 x 64) has a read and a write clock and so draws twice the clock power of
the larger memory. The sign-off of run 012 counted each memory at its
Liberty power plus the specified figure (6 x 4.32 + 8 x 6.11 = 74.8 mW).
Later sign-offs count the Liberty power alone, and once the memory clocks
are gated by their enables the memories draw clock power only on the cycles
that access them. The workload figures will therefore fall, and the chip
should take them from the final sign-off.

Supply grid and IR drop
-----------------------

The block's grid is a uniform mesh of VDD and VSS strap pairs, on M9
vertically at a pitch of 9.6 um and on M8 horizontally, so that the sixteen
copies can sit anywhere under the 50 um bump array. Each bump must land on M9
straps of its own net. A 16 um pad covers straps of both nets, so the bump's
via stack must connect only to the straps of its own net under the pad.

The limit is 3% of 0.63 V (18.9 mV) per rail, counted from the M9 straps
under the bumps to the cells, at 1.25 times the peak power of the sustained
workload. In a hierarchy the drops of the levels add, and the engine is one
flat level, so it takes the whole limit. The bumps, the package and any chip
grid above the straps come on top.

We assume the bump array as the sign-off reads it: bumps at a 50 um pitch
through (25, 25) um of the block, 16 um pads and VDD and VSS in a
checkerboard, which puts 8 VDD and 7 VSS bumps over the block. The worst
alignment that ``flow/bumps.py`` finds on the run 015 layout has a bump at
(3, 2) um and only 4 bumps of each net over the
block, with points up to 111 um from the nearest bump of their net. The
project's analysis also takes its mirror image and both with the nets
swapped.

.. list-table::
   :header-rows: 1

   * - analysis
     - VDD
     - VSS
     - source
   * - sign-off, its alignment and load, against 3% of 0.7 V
     - 5.60%
     - 5.82%
     - run 012
   * - project's check, sign-off's alignment
     - 2.50% (15.77 mV)
     - 2.72% (17.12 mV)
     - run 012
   * - project's check, worst alignment (mirrored, nets swapped)
     -
     - 3.85% (24.23 mV)
     - runs 011 and 012

The project's check (``make ir-check``) loads the cells at 1.25 times their
power in the sign-off's power report and the memories at 1.25 times their
specified power. Seven of its ten alignment and net cases are over 3%, so the
block does not meet the limit at every alignment. Chip integration should
align each copy's bumps as the sign-off assumes where it can, and otherwise
allow for up to 24.2 mV on VSS inside the block.

Limits of the views
-------------------

* The abstract has no antenna data. Nets that the chip routes to the
  block's pins are not judged against the block's gates.
* The GDS holds the memories as empty cells, so DRC and LVS of the chip see
  them only as the kit's abstracts.
* The timing models are written for the functional mode only. Shift,
  capture and self-test are timed flat, from the netlist, the SPEF and the
  mode's SDC.
* The timing models leave out every exception given with ``-through`` or
  ``-to``, such as the bounds on the clock crossings, so they may be
  tighter than flat timing on the paths those exceptions cover.
* Each timing model is written in a session with one corner loaded, from the
  functional constraints without the driving cell on the inputs. Otherwise
  the model carries the clock port's driver in every arc, and the chip reads
  hold from it more optimistically than flat timing would.
* The memories' timing rests on a typical-only view, so paths through them
  are estimates at both corners.
* Both SPEFs come from one extraction rule set, because ASAP7 has one, so
  the fast file has no wire parasitics of its own corner.
* The port delays in the SDC views count from the mean clock arrival of this
  layout, with a register of the layout as reference pin, so they hold for
  this layout alone. The SDC views keep the budgets' driving cell, which the
  timing models leave out.

Open items
----------

* The block does not meet the drop limit at every bump alignment (see
  Supply grid and IR drop).
* The memory clocks are being gated by their enables. The views, the power
  and drop figures and the clock tree figures will be written again from
  the final sign-off.
