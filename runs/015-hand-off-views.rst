015 Hand-off views read back
============================

``make views`` has written the hand-off views since run 008, but no other tool
had read them. This run writes them from a layout rebuilt from commit 944ff72,
whose scripts and RTL are those of run 012 (46,194 placed cells, as there),
and reads every view back with the open tools in a new target,
``make views-check``. No sign-off ran on this layout.

Two views needed fixing. The layout tool's abstract followed every shape of
the block: 43,766 lines of obstructions on M1 to M9 and on the six
threshold-voltage implant layers. ``flow/views.tcl`` now keeps its pins and
replaces the obstructions by one rectangle over the whole block on each of
M1 to M8, where the block's signals and M8 straps lie, and the narrow M9
straps over the memories. VDD and VSS keep their 24 full-height M9 straps
each as pins, which is where the bumps land. The chain order file was the
router's trace, one line a cell, without ports, lengths or clocks. It is now
one block a chain with its ``scan_in`` and ``scan_out`` ports, its length in
scan flops, its lockup latches and the clock of each cell, and ``make views``
checks that it holds sixteen chains. The timing models, parasitics, netlist
and constraints are written as before: each model in a session with its
corner alone and from constraints without ``set_driving_cell``, and each
mode's SDC by ``write_sdc``, which the check confirms is plain.

.. list-table::
   :header-rows: 1

   * - view
     - before
     - now
   * - ``kmc_engine.lef``
     - 1.86 MB, obstructions as shapes on 15 layers
     - 56 kB, M1 to M8 covered, 80 memory straps on M9
   * - ``kmc_engine_scan_chains.txt``
     - one line a cell
     - one block a chain, 16 blocks, 7,459 flops, 11 lockup latches

Reading back
------------

``make views-check`` (4 minutes on two threads) reads the abstract and both
timing models in OpenROAD, links a one-instance top against them and times
three outputs at both corners. It then reads the netlist, both SPEFs and one
mode's SDC in a session of OpenSTA for each mode, and opens the GDS with
KLayout's Python module. Any warning, error, missing file or unmatched object
fails it.

.. code-block:: text

   views: kmc_engine.lef, block kmc_engine of 229.824 x 143.640 um
   views: 331 signal pins, south 41, west 154, east 66, north 70
   views: obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9, 80 of them on M9
   views: kmc_engine_fast.lib, clocks clk ring_clk tck, every pin of the abstract
   views: rd_ready from its clock, slow 436.22, fast 165.26
   views: kmc_engine has 46208 instances, 14 of them memories
   views: chain order names 7459 scan flops and 11 lockup latches of the netlist
   views: 638 drivers without parasitics, 638 of them without loads
   views: applied kmc_engine_shift.sdc
   views: without layout, as abstracts: fakeram_256x128 (6), fakeregfile_64x64 (8)

.. list-table::
   :header-rows: 1

   * - view
     - read by
     - result
   * - LEF
     - OpenROAD 26Q2
     - read, a block with 331 signal pins on M4 and M5 at the edges, VDD and
       VSS on M9 only, obstructions on M1 to M9 only
   * - Liberty, SS and FF
     - OpenROAD
     - read, clocks ``clk``, ``ring_clk`` and ``tck``, every pin of the LEF,
       linked with the LEF in a top. The FF model is faster at every output
       timed
   * - netlist
     - OpenSTA 3.1.0
     - linked against the kit's cells and both memory views, 46,208
       instances, no missing cell
   * - SPEF, slow and fast
     - OpenSTA
     - read without warnings. 638 drivers have no parasitics: 636 full
       adder ``CON`` and 2 ``SN`` outputs that drive nothing
   * - SDC, four modes
     - OpenSTA
     - applied without warnings, no ``source``, procedure or variable
   * - chain order
     - OpenSTA
     - every cell named is in the netlist with the cell named
   * - GDS
     - KLayout 0.30
     - top cell ``kmc_engine``, 287 cells, every cell of the netlist placed,
       only the two memories empty, shapes on M1 to M9, extent equal to the
       outline

A copy of the functional SDC with a false path to a pin that does not exist
must fail the target, and it does:

.. code-block:: text

   Warning 363: kmc_engine_bad.sdc line 1045, pin 'no_such_register/D' not found.
   Error: views_check.tcl, 105 views: applied kmc_engine_bad.sdc: Warning 363: kmc_engine_bad.sdc line 1045, pin 'no_such_register/D' not found.

A views folder without the fast SPEF stopped the same script at once
(``views: .../kmc_engine_fast.spef is missing``).

Flat timing of the hand-off netlist with its SPEF and SDC, worst slack in ps
as OpenSTA reads it (the capture and self-test modes read the same as
func):

.. list-table::
   :header-rows: 1

   * - mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func, capture, bist
     - 35.8
     - 27.3
     - 298.8
     - 10.3
   * - shift
     - 755.4
     - 27.3
     - 888.4
     - 10.3

The router's own figures at the end of routing were 30.1 ps of setup and
10.3 ps of hold, and the sign-off of run 012 read 47.1 and 10.2 ps.

Not checked
-----------

- The timing models were not compared arc by arc with flat timing. The layout
  tool warns, as known, that a model leaves out exceptions given with
  ``-through`` or ``-to``, so the models may be tighter than flat timing on
  the paths those exceptions cover.
- Both SPEFs come from the one ASAP7 rule set, so they hold the same wires.
- The abstract has no antenna data, and it was not used to route a top.
- The GDS was opened and compared with the netlist, but DRC and LVS did not
  run on it in this run. It is the routed layout's own GDS, unchanged.
- The chain order file was checked against the netlist's names, but no scan
  shift ran on it. ``make scan-shift-final`` shifts the stitched order.
- The views will be written again once the memory clocks are gated by their
  enables, and the figures above then change.

Final layout
------------

Both targets ran again on the final layout of run 017, with the memory clock
gates, the fixed outline, the grid of run 014 and the ECO stage's 421 hold
buffers, on two threads while the sign-off ran. ``make views`` took about a
minute and was told to take the layout files as they stood, so that it could
not rebuild what the sign-off was reading. ``make views-check`` took four
minutes. Every view was read, all four modes passed, the GDS passed, and the
copy with the false path to a missing pin failed as it must.

.. code-block:: text

   views: kmc_engine.lef, block kmc_engine of 229.824 x 143.640 um
   views: VDD, 47 straps on M9
   views: VSS, 47 straps on M9
   views: 331 signal pins, south 41, west 154, east 66, north 70
   views: obstructions on M1 M2 M3 M4 M5 M6 M7 M8 M9, 68 of them on M9
   views: rd_ready from its clock, slow 444.93, fast 173.40
   views: kmc_engine has 46924 instances, 14 of them memories
   views: chain order names 7458 scan flops and 11 lockup latches of the netlist
   views: 606 drivers without parasitics, 606 of them without loads
   views: without layout, as abstracts: fakeram_256x128 (6), fakeregfile_64x64 (8)
   views: extent 0.000 0.000 229.824 143.640 um

.. list-table::
   :header-rows: 1

   * - figure
     - layout of run 012, rebuilt
     - final layout, run 017
   * - supply pins on M9
     - 24 straps of 1.6 um each
     - 47 straps of 1.4 um each
   * - M9 obstructions
     - 80 narrow memory straps
     - one over the strap field, 67 stubs at the straps' ends
   * - netlist instances
     - 46,208
     - 46,924
   * - chain order
     - 7,459 flops, 11 lockup latches
     - 7,458 flops, 11 lockup latches
   * - drivers without parasitics, all unloaded
     - 638
     - 606
   * - GDS cells
     - 287
     - 284
   * - func, SS setup and hold (ps)
     - 35.8, 27.3
     - 49.6, 32.3
   * - func, FF setup and hold (ps)
     - 298.8, 10.3
     - 294.3, 12.6
   * - shift, SS and FF setup (ps)
     - 755.4, 888.4
     - 796.0, 906.0

The narrow M9 straps over the memories went with the grid of run 014. The
abstract now gives the 1.0 um spaces between the supply straps as one M9
obstruction from x = 3.08 to 227.68 um over the core's height, and 67 short
pieces (1.4 x 0.031 um) where VSS straps reach beyond the pin shapes at
their ends. The check takes these, since it asks only that M1 to M8 be
covered whole and that obstructions lie on M1 to M9 alone. The traced chain order lists
the same cells in the same order as the stitch, and the sign-off of the same
layout read 57.1 ps of setup and 12.4 ps of hold slack.

Still not checked on the final views: the timing models against flat timing
arc by arc (the writer again warned that they leave out exceptions given
with ``-through`` or ``-to``), a top routed with the abstract, and a scan
shift from the chain order file itself. ``make scan-shift-final`` passed on
the final netlist with the stitched order.
