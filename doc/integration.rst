kmc_engine integration notes
============================

The engine is hardened once as one flat block in ASAP7, and the chip places
sixteen copies of it. Each copy connects to the chip through a read stream on
its west edge, a result stream on its east edge, the register ring on its
north edge and the test pins on its south edge. The behaviour at these ports
is specified in kmc_engine interface, and the tests through them are
described in kmc_engine test descriptions. These notes give what the chip
needs from the hand-off alone.

The figures come from the final layout of release 1.7 and from the hand-off
views written from it, and the whole sign-off of run 038 checked it.
Release 1.7 runs ``clk`` at 909 ps (1.1 GHz), the speed grade of a block
specified at 1.0 GHz. It is a new layout in the outline of releases 1.5 and
1.6 (203.904 x 127.44 um) with their pin places, so it takes their place on
the chip, but its cells, clock tree, chain order, timing models and abstract
are new. The layout has the memory clock gates, the register clock gates
that synthesis infers, and a grid of M9 pairs every 5.20 um with M8 straps
in every rail gap over the cells, closed by a ring of VDD and VSS in the die
margin. Where a figure is from an earlier release, it names its run.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/kmc_engine/views/``, and ``make views-check`` reads every one of them
back with OpenROAD, OpenSTA and KLayout. They ran on release 1.7's layout
of run 038.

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
     - abstract: signal pins on the edges, VDD and VSS as M9 straps and
       ring sides, obstructions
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
memory views of the kit. In run 038 it has 42,749 instances, 14 of them
memories. The SDC files name objects of that netlist only and source
nothing.

Outline and pins
----------------

Release 1.5 is not a drop-in for release 1.4. The outline, the pin places
and the abstract all change, so the chip must place the copies and route to
their pins again from release 1.5's views. The ports and the order of the
pins on each edge stay those of release 1.4. ``make pin-order`` checks them
with the sign-off's frozen check against release 1.4's routed DEF, and it
passed in run 038 (ports and pin order, no change). Releases 1.6 and 1.7
keep release 1.5's outline and pin places.

The block is 203.904 x 127.44 um (25,985.5 um2, 1.6:1) with its origin at
the lower left corner, against 225.936 x 141.210 um (31,904.4 um2) for
releases 1.3 and 1.4. The core sits 2.16 um inside the outline, from
(2.16, 2.16) to (201.744, 125.28) um. Signal pins are 0.024 x 0.084 um
shapes that touch the outline, on M4 on the west and east edges and on M5 on
the south and north edges, as in release 1.4. Positions below are pin
centres along the edge, taken from the final DEF of run 030, and release
1.7's pins stand in the same places.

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
     - y 38.700 to 69.708
   * - east
     - ``res_data[63:0]``, ``res_valid``, ``res_ready``
     - M4
     - 66
     - y 12.924 to 39.900
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - M5
     - 70
     - x 5.628 to 13.980
   * - south
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``
     - M5
     - 34
     - x 6.444 to 193.020
   * - south
     - ``tck``, ``trst_n``, ``tdi``, ``tms``, ``tdo``
     - M5
     - 5
     - x 86.316 to 111.324
   * - south
     - ``clk``, ``rst_n``
     - M5
     - 2
     - x 102.348 and 102.924

The ring's input and output pins both stand at the west end of the north
edge, so neighbouring copies chain along their north edges.

The abstract covers M1 to M8 whole, because the block's signals use M1 to M7
and its supply straps and ring M8, so chip wiring goes around the block. On
M9 it shows 40 VDD and 40 VSS pin shapes. Of these, 38 of each net are
straps 1.54 um wide that run from y = 0.64 to 126.80 um, over the core and
into the margin. The straps stand in VDD and VSS pairs every 5.20 um, with
VDD straps centred at x = 4.754 + 5.20k um (k = 0 to 37) and VSS straps at
x = 7.414 + 5.20k um (k = 0 to 37). The other two shapes of each net are
the west and east sides of the ring, 0.48 um wide. VDD stands outside, at
x = 0.88 and 203.024 um (y = 0.64 to 126.80 um), and VSS inside it, at
x = 1.56 and 202.344 um (y = 1.32 to 126.12 um). The straps stand
elsewhere than in releases 1.5 and 1.6, so the chip must use the abstract
of release 1.7.

The M9 obstruction is the whole block less these pin shapes: 241
rectangles fill every space between the straps and the margin around
them. Nothing of the chip may be routed over the block on M9.
``make views-check`` holds the obstruction and the pins to exactly the die's
area with no overlap. A
16 um pad covers two or three straps of its own net and reaches three or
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
     - 909 ps, 10 ns in scan shift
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
behind two-flop synchronizers and are bounded to one core period (909 ps)
without hold.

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
     - 909 ps
     - operation, memories on their functional ports
   * - bist
     - 0
     - 0
     - 909 ps
     - memory self-test, memories behind the self-test
   * - shift
     - 1
     - free
     - 10 ns
     - scan shift, ``clk`` and ``ring_clk`` in phase
   * - capture
     - 1
     - 0
     - 909 ps
     - scan capture at core speed

At the sign-off of the final layout (run 038) the clock tree has 221 ps of
insertion delay to the registers of ``clk`` at SS, 22.1 ps of skew at SS and
41.0 ps of clock slew at TT. ``ring_clk`` and ``tck`` arrive at 164 ps and
132 ps at SS. The memories are clocked ahead of the registers on purpose, by
about their hold time. Their clock pins, behind the memory clock gates,
arrive 41.3 to 51.8 ps before the registers' mean at SS and 23.4 to 34.7 ps
before it at FF (the ECO stage's clock report of run 038).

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
     - 454 ps
     - func, capture, bist
   * - ``rst_n``, ``ring_rst_n``
     - none
     - 909 ps to the synchronizer, no hold or removal check
     - all
   * - ``trst_n``
     - none
     - 10 ns, no hold or removal check
     - all

The budgets belong to the block alone and are not a split of a path between
two copies. The chip must time each ring hop and each TAP hop from one copy
to the next with the copies' timing models, its own wire and the clock skew
between the copies.

The read and result ports keep the specification's absolute delays outside
the block (400 and 450 ps), so at 909 ps they leave 479 and 429 ps inside it,
91 ps less than at 1.0 GHz. The final layout meets the budgets in every mode
and corner. The sign-off of run 038 reads a worst setup slack of 39.0 ps
(func, capture and bist at SS) and a worst hold slack of 12.3 ps (FF), and
every port net meets its own buffer and nothing else.
In release 1.3's hand-off views (run 027) the tightest port was the input
``res_ready``, with 53.3 ps of setup slack at SS in func. The port slacks
were not read again from the views of releases 1.5 to 1.7.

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

The testbench of run 027 held each reset for exactly its minimum length, in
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

A write or a read keeps a copy busy for a short while after it is taken
(kmc_engine interface, section Register ring). On the chip the reply word of
a frame returns to the host 22 ring cycles after the frame's first word left
it, so a host that waits for each reply before it sends the next command to
the same copy meets this refusal only behind a parent table write that waits
for walks.

A command taken just before a core reset is carried out after it, but one
taken while ``rst_n`` and ``ring_rst_n`` overlap can be lost, so a host that
resets either side repeats its last command once both are out of reset.

The minimum score register at 0x0004 (kmc_engine interface, section
Classification) sets a floor on the chosen path sum. A read whose sum is
below it comes back unclassified (taxon 0, score 0, bit 38 set, tie clear), so a
host sets it once the tables are loaded, for example to reject reads that
only a few k-mers support. It is written and read as the control register
is, ``rst_n`` clears it and a ring reset keeps it. A new value reaches every
read whose last beat is taken 6 ``clk`` cycles or more after the reply of
the write, so a host that changes it between batches of reads waits for the
reply before it sends the next batch. At 0 every result equals release
1.5's.

Clearing the run bit of the control register closes the read port within
6 ``clk`` cycles of the write's reply, also within a read. ``rd_ready``
falls, and no further beat is taken until the bit is set again, except that
a self-test asked for in that state takes the rest of the open read first.
The host must then offer that read's remaining beats, or the test waits.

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

Every clock gate's test enable is ``scan_en`` alone, as in release 1.2, and
in release 1.3 the RTL gives it so. Shift opens every gate, and in capture
each gate follows its functional enable, so a capture pulse is one cycle of
operation at every register. The chip must take these steps:

* Generate the scan patterns from the netlist and chain order file of
  release 1.5. Its cells, chains and chain order are new, so patterns of
  release 1.4 do not apply.
* Launch off capture only. ``scan_en`` changes only while ``clk`` and
  ``ring_clk`` are held low, and at least 5 ns (the shift budget) ahead of
  the next rising edge, when it falls for capture and when it rises again
  for the unload, because every gate must be open again before the first
  unload edge.
* ``scan_mode`` is read by nothing. The port is kept, with its pin, so the
  chip may drive it as for release 1.1 or tie it either way.
  The block's constraints still set it by case analysis to name the test
  modes.
* The memories are not scanned, and their clock gates follow their enables
  in capture, so a capture pulse can write a memory. Reload the tables
  after scan test, as after the self-test.

Power
-----

The sign-off counts the power of the workload run (``+test=workload``) over
its steady part only, from 84,510 to 87,979 ns, where reads follow each other
at 43 cycles a read with ``clk`` at 909 ps. The table loads and the drain
around it are left out. The memories are counted at their Liberty power
alone.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - workload power of one copy at TT, 1.1 GHz
     - 38.0 mW
     - sign-off of run 038
   * - of it in the fourteen memories
     - 22.5 mW
     - sign-off of run 038
   * - of it in the standard cells
     - 15.5 mW
     - the two lines above
   * - 256 x 128 memory, Liberty, clocked every cycle
     - 3.09 mW
     - the kit's Liberty at 1.1 GHz
   * - 64 x 64 memory, Liberty, both ports clocked every cycle
     - 6.05 mW
     - the kit's Liberty at 1.1 GHz
   * - 256 x 128 memory, specified
     - 1.5 mW at 1.0 GHz, 1.65 mW at 1.1 GHz
     - specification, scaled by the clock
   * - 64 x 64 memory, specified
     - 0.6 mW at 1.0 GHz, 0.66 mW at 1.1 GHz
     - specification, scaled by the clock

The Liberty view charges 1.345 pJ on each edge of a memory's port clock and
128.9 uW of leakage. Each port clock runs through a clock gate that its
port's enable opens, so a memory draws clock power only on the cycles that
access it, and the Liberty figures above are the most it can draw. At the
workload's activity the fourteen memories draw 22.5 mW by the Liberty view,
against 15.2 mW at the specified figures scaled to 1.1 GHz
(6 x 1.65 + 8 x 0.66 mW). Sixteen copies draw 608 mW at TT on this workload.
The activity comes from a simulation without cell delays, so glitch power is
left out, and the memories' figures rest on their typical view alone.

The 349 clock gates that synthesis infers over 6,306 register bits, besides
the memory clock gates, leave a register behind a closed gate without clock
in operation. The block's power therefore depends on its activity, and a
workload that loads more registers in a cycle than this one will draw more.

Supply grid and IR drop
-----------------------

The block's grid is a uniform mesh of VDD and VSS strap pairs, on M9
vertically every 5.20 um and on M8 horizontally, so that the sixteen copies
can sit anywhere under the 50 um bump array. Each bump must land on M9
straps of its own net. The M9 straps are 1.54 um wide, and the first (VDD)
is centred 2.594 um inside the core's west edge, beside the ring. Over the cells M8 has a
strap in every rail gap, three VDD and three VSS in every six gaps, and each
rail has two via stacks to each M9 strap of its net wherever the rail
reaches past the second one. Over the memories M8 keeps two pairs in every
six rail gaps.

A ring of VDD and VSS closes the grid in the 2.16 um die margin. Its sides
are 0.48 um wide and 0.2 um apart, with VSS inside, 0.36 um outside the
core. The sides run on M9 along the west and east edges and on M8 along the
south and north edges, and they are joined to the straps of both layers.
The ring takes the outermost M9 to x = 0.88 and 203.024 um, 202.1 um apart
and more than four bump pitches, so every alignment of the bump array puts
at least four bumps of each net on the grid. Without the ring the outermost
straps stood 196.1 um apart, and some alignments had only three
(kmc_engine plan, section Bumps and grid).

The limit is 3% of 0.63 V (18.9 mV) per rail, counted from the M9 straps
under the bumps to the cells, at 1.25 times the peak power, with the memories
at their specified power. In a hierarchy the drops of the levels add, and
the engine is one flat level, so it takes the whole limit. The bumps, the
package and any chip grid above the straps come on top.

We assume the bump array as the sign-off reads it: bumps at a 50 um pitch
through (25, 25) um of the block, with a VDD bump there, 16 um pads and VDD
and VSS in a checkerboard. The sign-off feeds the grid where these pads
cover straps of their own net. In release 1.5's outline all four columns of
that array (x = 25, 75, 125 and 175 um) stand over the straps, with six
bumps of each net. The project's checks also take the worst alignment found
for a copy of release 1.5 (a VSS bump at (0, 27) um, with only 4 bumps of
each net over the grid), its mirror image, and both with the nets swapped.

``make ir-check`` loads the cells at 1.25 times their power in the
sign-off's power report and the memories at 1.25 times their specified power
at 1.0 GHz. On release 1.7 (run 038) that is 36.57 mW in all, 17.25 mW of it
in the memories. ``make ir-check-peak`` takes the peak window of the
workload run (from 100,517 to 107,122 ns, four hitting probes in 90% of its
cycles) from the sign-off's power check of that window. In that window the
walkers climb in 52% of the cycles, so the walkers' own 1,225 cells are
scaled to both walkers busy in every cycle (0.92 to 1.77 mW). The memories
take their specified power scaled to 1.1 GHz. The whole load, times 1.25,
is 46.82 mW, 18.97 mW of it in the memories.

.. list-table::
   :header-rows: 1

   * - analysis
     - VDD
     - VSS
     - source
   * - sign-off, its alignment and load, against 3% of 0.7 V
     - 2.04% (14.3 mV)
     - 1.97% (13.8 mV)
     - run 038
   * - ``make ir-check``, sign-off's alignment
     - 1.72% (10.85 mV)
     - 1.32% (8.33 mV)
     - run 038
   * - ``make ir-check``, worst of ten cases
     - 2.30% (14.51 mV), worst alignment with nets swapped
     - 2.07% (13.04 mV), worst alignment
     - run 038
   * - ``make ir-check-peak``, sign-off's alignment
     - 1.89% (11.93 mV)
     - 1.60% (10.10 mV)
     - run 038
   * - ``make ir-check-peak``, worst of ten cases
     - 2.72% (17.16 mV), worst alignment
     - 2.62% (16.54 mV), worst alignment
     - run 038

Every case of both checks is under 3%, so the block meets the limit at every
alignment the checks take, with 1.7 mV to spare at the peak. The worst point
at the peak lies at a clock buffer of the table bank interfaces near the
north edge, at (37.48, 124.47) um on VDD. The sign-off reads its worst drop,
on VDD, at a count memory
(``u_count_path.g_bank[1].u_bank.g_side[0].u_table.u_macro``).

The specification's limit takes the memories at their specified estimates.
Their Liberty view draws about three times as much: 43.3 mW for the fourteen
over the peak window at 1.1 GHz, against 15.2 mW specified. As information
for the chip's own grid, ``make ir-peak-liberty`` repeats the peak check
with the memories at their Liberty power over that window. On release 1.7's
layout (run 038, 82.07 mW in all, 54.22 mW of it in the memories) it gives:

.. list-table::
   :header-rows: 1

   * - ``make ir-peak-liberty``, information
     - VDD
     - VSS
     - source
   * - sign-off's alignment
     - 6.06% (38.19 mV)
     - 5.69% (35.84 mV)
     - run 038
   * - worst of ten cases
     - 7.60% (47.86 mV), mirror of the worst alignment
     - 7.97% (50.18 mV), mirror of the worst alignment with nets swapped
     - run 038

At that load every case is over 3%, and every worst point is at a count
memory (``u_count_path.g_bank[1].u_bank.g_side[1].u_table.u_macro`` at
(152.96, 82.90) um at worst, on VSS). With both ports clocked in every cycle such a
memory draws 6.05 mW by its Liberty view, about nine times the specified
0.66 mW. If the chip's memories draw what their Liberty view says, release
1.7's grid does not meet 3% at the peak, and the chip should budget for up
to 51 mV inside a copy of release 1.7. Release 1.4's layout gave up to
9.51% (59.94 mV) on the same analysis (run 027).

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
* The sign-off's DRC ran on 55 of the 273 windows it draws over the block
  (run 038). ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias
  to the cells' pins and extracted no device. The kit has no antenna rules.
* The drop was analysed statically. No dynamic drop was computed.
* No scan pattern was generated or simulated from the chain order file.
  Shift and capture were simulated with SDF only at the clocks' fixed
  phases (``make timed-sim``), so capture timing rests on the sign-off's
  static timing.

The whole sign-off of release 1.7 in run 038 passed all 28 checks that
apply to the block (SIGNOFF PASS). The pin-order check against release 1.4,
whose routed DEF was built again from its commit with the recorded sum,
passed on its own configuration. The mutant count stands at 26 of 30
mutants caught. The release run (``signoff run --release``) was not run on
release 1.7.
