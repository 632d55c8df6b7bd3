kmc_engine integration notes
============================

The engine is hardened once as one flat block in ASAP7, and the chip places
sixteen copies of it. Each copy connects to the chip through a read stream on
its west edge, a result stream on its east edge, the register ring on its
north edge and the test pins on its south edge. The behaviour at these ports
is specified in kmc_engine interface, and the tests through them are
described in kmc_engine test descriptions. These notes give what the chip
needs from the hand-off alone.

The figures come from the final layout of release 1.2, which the capture ECO
wrote on release 1.1's routed database, and from the hand-off views written
from it. The whole sign-off of run 024 checked it. Release 1.2 has the cells,
places, clock tree, pins and outline of release 1.1, with one connection
moved and two nets routed again, so its timing, power and drop equal those
of release 1.1 (run 024), which run 024 repeated. The layout has the memory
clock gates, the register clock gates that synthesis infers, and the grid of
M9 pairs every 5.08 um with two M8 pairs in every six rail gaps.

Views
-----

``make views VIEWS_BUILD=build/kmc_engine_eco`` writes the hand-off views of
release 1.2 from the capture ECO's database into
``build/kmc_engine_eco/views/``, and ``make views-check`` reads every one of them
back with OpenROAD, OpenSTA and KLayout. Both ran on the final layout
(run 024).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``kmc_engine.gds``
     - the final layout merged with the standard cells' layouts. The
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
     - the scan-inserted netlist of the final layout, without taps and
       fillers
   * - chain order
     - ``kmc_engine_scan_chains.txt``
     - one block a chain with its ports, length and lockup latches
   * - SPEF
     - ``kmc_engine_slow.spef``, ``kmc_engine_fast.spef``
     - parasitics, one file per corner
   * - SDC
     - ``kmc_engine_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - each mode's constraints as the final block reads them, as plain SDC

The netlist links against the kit's LVT, RVT and SLVT cells and the two
memory views of the kit. It has 43,635 instances, 14 of them memories. The
SDC files name objects of that netlist only and source nothing.

Outline and pins
----------------

The block is 225.936 x 141.210 um (31,904.4 um2) with its origin at the
lower left corner, and the core sits 2.16 um inside the outline. Signal pins
are 0.024 x 0.084 um shapes that touch the outline, on M4 on the west and
east edges and on M5 on the south and north edges. Positions below are pin
centres along the edge, taken from the final DEF of run 024.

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
     - y 44.556 to 75.564
   * - east
     - ``res_data[63:0]``, ``res_valid``, ``res_ready``
     - M4
     - 66
     - y 26.988 to 53.964
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - M5
     - 70
     - x 31.116 to 39.468
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``
     - M5
     - 34
     - x 7.116 to 213.900
   * - south
     - ``tck``, ``trst_n``, ``tdi``, ``tms``, ``tdo``
     - M5
     - 5
     - x 95.628 to 123.372
   * - south
     - ``clk``, ``rst_n``
     - M5
     - 2
     - x 113.388 and 114.060

The ring's input and output pins both stand at the west end of the north
edge, so neighbouring copies chain along their north edges.

The abstract covers M1 to M8 whole, because the block's signals use M1 to M7
and its supply straps M8, so chip wiring goes around the block. On M9 it
shows 42 VDD and 43 VSS straps, 1.4 um wide and running the core's height
(y = 2.15 to 139.06 um). The straps stand in VDD and VSS pairs every
5.08 um, with VSS straps centred at x = 8.424 + 5.08k um (k = 0 to 42) and
VDD straps at x = 10.824 + 5.08k um (k = 0 to 41). The spaces between the
straps (1.0 and 1.28 um) are covered by one M9 obstruction from x = 7.72 to
222.48 um, so nothing of the chip may be routed over the block on M9 either.
A 16 um pad covers two or three straps of its own net and reaches three or
four of the other, so the bump's via stack must connect only to the straps
of its own net under the pad.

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

At the sign-off of the final layout the clock tree has 247 ps of insertion
delay to the registers of ``clk`` at SS, 18.6 ps of skew and 34.6 ps of
clock slew at TT. ``ring_clk`` and ``tck`` arrive at 160 ps and 109 ps at
SS. The memories are clocked ahead of the registers on purpose, by about
their hold time. Their clock pins, behind the memory clock gates, arrive
47.1 to 60.7 ps before the registers' mean at SS and 29.0 to 41.0 ps before
it at FF (the ECO stage's clock report of run 024).

The timing models carry the insertion delay of each clock, so a chip tree
balanced to the models meets the block's own.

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

The final layout meets the budgets in every mode and corner. The sign-off of
run 024 reads a worst setup slack of 44.8 ps (func at SS) and a worst hold
slack of 12.1 ps (FF). The tightest port is the output ``rd_ready``, with
91.1 ps of setup slack at SS.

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
     - 40 ns (four ``ring_clk`` cycles)
     - the ring node and the fetch buffer
   * - ``trst_n``
     - 20 ns (one ``tck`` cycle)
     - the TAP, to Test-Logic-Reset with IDCODE

The resets may be asserted alone or together, in any order, and the
specification (kmc_engine interface, section Resets) gives what the other
domains see. ``rst_n`` and ``ring_rst_n`` pass through two-flop synchronizers
of their own clocks on both edges, so ``clk`` and ``ring_clk`` must run while
they are held and for two cycles after. Samples at the first two rising
edges after a reset pin changes are still handled as before the change.
``rd_ready`` stays low after ``rst_n`` rises until the 64-cycle clear has
ended.

A ring node in reset drops the words that reach it, which cuts the ring for
every copy after it, so the chip should reset the ring nodes together and
send the first frame so that its first word reaches each copy at the third
``ring_clk`` edge after the reset rises, or later. The chip's test controller
should keep ``trst_n`` high for one ``tck`` cycle after an update that asks
for a snapshot or a self-test, because the request may be dropped otherwise.

The testbench of run 024 held each reset for exactly its minimum length, in
traffic and in groups, with the three clocks at their real periods and
phases drawn from each run's seed. ``ring_rst_n`` was sampled low at exactly
four ``ring_clk`` edges.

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
carried out, while ``rst_n`` is asserted or the count tables are being
cleared, and while a self-test is pending or running. A refused command has
no effect, and the host reads the reply bits when the frame returns and
sends the command again. A fetch is never refused.

A write keeps a copy busy for a short while. In the testbench's ring run of
run 024 the host sent each frame of a table reload as soon as the last write
was taken, one frame every nine ring cycles. Each write was refused once and
taken on its repeat (645 refusals for the 645 words). With three idle ring
cycles after each write, as in the other runs, no command was refused. A
copy is therefore busy for more than 9 and at most 12 ring cycles after it
takes a write, unless the core holds the command longer (a parent table
write waits until no walk runs). On the chip the reply word of a frame
returns to the host 22 ring cycles after the frame's first word left it, so
a host that waits for each reply before it sends the next command to the
same copy meets this refusal only behind such a held write.

A command taken just before a core reset is carried out after it, but one
taken while ``rst_n`` and ``ring_rst_n`` overlap can be lost, so a host that
resets either side repeats its last command once both are out of reset.

Clearing the run bit of the control register closes the read port at once,
also within a read. ``rd_ready`` falls, and no further beat is taken until
the bit is set again. A self-test asked for in that state waits until the
run bit is set and the read's last beat has been taken.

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

From release 1.2 every clock gate's test enable is ``scan_en`` alone. Shift
opens every gate, and in capture each gate follows its functional enable,
so a capture pulse is one cycle of operation at every register. Release 1.2
is a metal-only change of release 1.1, with the same cells, places, pins and
outline, but its capture differs, so the chip must take these steps:

* Generate the scan patterns again from the netlist of release 1.2. Patterns
  of release 1.1 expect every gated register to load in capture and fail on
  a good part of release 1.2.
* Launch off capture only. ``scan_en`` changes only while ``clk`` and
  ``ring_clk`` are held low, and at least 5 ns (the shift budget) ahead of
  the next rising edge, when it falls for capture and when it rises again
  for the unload, because every gate must be open again before the first
  unload edge.
* ``scan_mode`` is read by nothing in release 1.2. The port is kept, with
  its pin, so the chip may drive it as for release 1.1 or tie it either way.
  The block's constraints still set it by case analysis to name the test
  modes.
* The memories are not scanned, and their clock gates follow their enables
  in capture, so a capture pulse can write a memory. Reload the tables
  after scan test, as after the self-test.

Power
-----

The sign-off counts the power of the workload run (``+test=workload``) over
its steady part only, from 84,580 to 88,391 ns, where reads follow each other
at 43 cycles a read. The table loads and the drain around it are left out.
The memories are counted at their Liberty power alone.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - workload power of one copy at TT
     - 35.3 mW
     - sign-off of run 024
   * - of it in the fourteen memories
     - 20.7 mW
     - sign-off of run 024
   * - of it in the standard cells
     - 14.6 mW
     - the two lines above
   * - 256 x 128 memory, Liberty, clocked every cycle
     - 2.82 mW
     - the kit's Liberty at 1.0 GHz
   * - 64 x 64 memory, Liberty, both ports clocked every cycle
     - 5.51 mW
     - the kit's Liberty at 1.0 GHz
   * - 256 x 128 memory, specified
     - 1.5 mW
     - specification
   * - 64 x 64 memory, specified
     - 0.6 mW
     - specification

The Liberty view charges 1.345 pJ on each edge of a memory's port clock and
128.9 uW of leakage. Each port clock now runs through a clock gate that its
port's enable opens, so a memory draws clock power only on the cycles that
access it, and the Liberty figures above are the most it can draw. At the
workload's activity the fourteen memories draw 20.7 mW by the Liberty view,
against 13.8 mW at the specified figures (6 x 1.5 + 8 x 0.6 mW). Sixteen
copies draw 564 mW at TT on this workload. The activity comes from a
simulation without cell delays, so glitch power is left out, and the
memories' figures rest on their typical view alone.

Release 1.1 adds 348 clock gates over 6,295 register bits, which synthesis
infers from the registers' enables, besides the memory clock gates. Their
test enable is joined to that of the memory gates (``scan_en`` or
``scan_mode`` in release 1.1, ``scan_en`` from release 1.2). In operation
a register behind a closed gate takes no clock. The block's power therefore
depends on its activity more than in release 1.0, and a workload that loads
more registers in a cycle than this one will draw more. The gates also
reduced the cell area, and the outline was sized again at 53% starting
utilization, from 229.824 x 143.640 um in release 1.0 to
225.936 x 141.210 um. The pins, the straps and the M9 obstruction moved
with it, and the chip must use the abstract of release 1.1.

Supply grid and IR drop
-----------------------

The block's grid is a uniform mesh of VDD and VSS strap pairs, on M9
vertically every 5.08 um and on M8 horizontally (two pairs in every six rail
gaps), so that the sixteen copies can sit anywhere under the 50 um bump
array. Each bump must land on M9 straps of its own net.

The limit is 3% of 0.63 V (18.9 mV) per rail, counted from the M9 straps
under the bumps to the cells, at 1.25 times the peak power of the sustained
workload. In a hierarchy the drops of the levels add, and the engine is one
flat level, so it takes the whole limit. The bumps, the package and any chip
grid above the straps come on top.

We assume the bump array as the sign-off reads it: bumps at a 50 um pitch
through (25, 25) um of the block, with a VDD bump there, 16 um pads and VDD
and VSS in a checkerboard. That puts 6 VDD and 6 VSS bumps over the
straps, and no point of the core lies more than 87.7 um from a VDD bump or
76.3 um from a VSS bump. The column of bumps at x = 225 um stands east of
the last strap and is not counted, which errs on the safe side. The sign-off
feeds the grid at the 176 VDD and 198 VSS points where these pads cover
straps of their own net. The worst alignment that ``make ir-check`` finds on
the final layout has a VSS bump at (22, 2) um and only 4 bumps of each net
over the straps, with points up to 112.5 um from the nearest bump of their
net. The check also takes its mirror image and both with the nets swapped.

.. list-table::
   :header-rows: 1

   * - analysis
     - VDD
     - VSS
     - source
   * - sign-off, its alignment and load, against 3% of 0.7 V
     - 1.85% (12.9 mV)
     - 2.07% (14.5 mV)
     - run 024
   * - project's check, sign-off's alignment
     - 1.88% (11.85 mV)
     - 1.45% (9.11 mV)
     - run 024
   * - project's check, worst alignment
     - 2.19% (13.81 mV)
     - 2.24% (14.11 mV)
     - run 024
   * - project's check, worst of its ten cases
     - 2.49% (15.69 mV), mirrored
     - 2.31% (14.54 mV), mirrored with nets swapped
     - run 024
   * - project's check at 1.25 times the peak window, worst of ten cases
     - 2.80% (17.63 mV), mirrored
     - 2.75% (17.30 mV), mirrored with nets swapped
     - run 024, ``make ir-check-peak``

The sign-off loads the grid with the workload power above, the memories at
their Liberty power, and reads its worst drop, on VSS, at a count memory
(``u_count_path.g_bank[1].u_bank.g_side[1].u_table.u_macro``). The project's
check (``make ir-check``) loads the cells at 1.25 times their power in the
sign-off's power report and the memories at 1.25 times their specified
power, 35.48 mW in all, 17.25 mW of it in the memories. All ten alignment
and net cases are under 3%, so the block meets the limit at every alignment
the check takes, with at least 3.2 mV to spare. Its worst points are leaf
clock buffers in the west of the core (``clkbuf_leaf_24_clk`` at
(57.83, 68.85) um and ``clkbuf_leaf_37_clk`` at (51.62, 14.58) um). The peak
window of the workload run (four hitting probes in at least 89% of its
cycles, both walkers at work) draws 59.64 mW by the sign-off's power check,
20.08 mW of it in cells. ``make ir-check-peak`` loads 1.25 times those cells
and the memories as above, 42.34 mW in all, and stays under 3% at every
case, with 1.3 mV to spare at the worst.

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

Not run
-------

* The timing models were not compared arc by arc with flat timing, and no
  chip top was routed with the abstract.
* The sign-off's DRC ran on 69 of the 345 windows it draws over the block.
  ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the
  cells' pins and extracted no device. The kit has no antenna rules.
* The drop was analysed statically. No dynamic drop was computed.
* No scan pattern was generated or simulated from the chain order file, and
  no SDF simulation of shift and capture was run. Capture timing rests on
  the sign-off's static timing.

The whole sign-off of release 1.2 in run 024 passed all 29 checks that apply
to the block (SIGNOFF PASS), the frozen check among them. The mutant count
stands at 26 of 30 mutants caught.
