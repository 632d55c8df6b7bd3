kmc_engine plan
===============

The engine classifies sequencing reads against a compact pathogen-panel
index. Reads enter on the west edge and are cut into canonical 31-mers, one
per probe lane per cycle. Each k-mer is hashed to a table bank, a bucket and a
fingerprint. Four table banks return bucket words for compare, and each hit
adds one to its taxon's count in one of two ping-pong count tables. Two
walkers then climb the taxonomy from each counted taxon to the root, and the
heaviest root-to-leaf path names the read. Results leave on the east edge in
read order. Tables are loaded over a register ring on the north edge, and the
test access port and scan sit on the south edge.

The chip carries sixteen copies, so we harden the engine once and hand it
over as one block. We implement it as one flat level. At about 46,000 cells
and fourteen memories a flat run is short, and a partition would add port
budgets, views and a split IR budget without shortening any critical path.
Because the level is flat, the sign-off command's timing is the flat timing.

What the ports and registers show is specified in kmc_engine interface, and
the signals between the unit groups in kmc_engine units. Those two documents
govern where this plan differs from them.

Data path
---------

The probe lanes set the size. ``LANES`` is 5 (see Size). Edges are counted
from the extractor's output register. The table assumes no bank conflict and
empty queues.

.. list-table::
   :header-rows: 1

   * - edge
     - unit
     - registered or sampled at this edge
   * - 0
     - ``kmc_extractor``
     - ``LANES`` canonical 31-mers (62 bits each) in the output register
   * - 1
     - ``kmc_hash``
     - bank (2 bits), bucket (8) and fingerprint (20) in the lane window
   * - 2
     - ``kmc_probe_xbar``
     - granted probe in the request register beside its table bank
   * - 3
     - ``kmc_table_bank``
     - table memory samples the bucket address
   * - 4
     - ``kmc_table_bank``
     - bucket word in the bank output register
   * - 5
     - ``kmc_bucket_xbar``
     - 128-bit word in the requesting lane's compare register
   * - 6
     - ``kmc_compare``
     - hit taxon at the head of the lane's hit queue (bypassed when empty)
   * - 7
     - ``kmc_hit_xbar``
     - hit in its count bank's update register, driving the read address
   * - 8
     - ``kmc_count_bank``
     - count memory samples the read address
   * - 9
     - ``kmc_count_bank``
     - byte select, forwarding and saturating add in the write register
   * - 10
     - ``kmc_count_bank``
     - write port samples the update, so the hit has landed

The specification allows 12 edges, so two stages stay in reserve for wire
stages that placement may ask for. The likely places are between the west
lanes and T3, and between the compare units and the count banks. Each group
checks its part with an assertion (edges 0 to 7 in the probe path, 7 to 10 in
the count path). Only the bucket address crosses to the banks and only the
word comes back, because the fingerprint and the read's side wait in a short
delay line inside each lane.

Units
-----

Extractor
  The beat buffer holds two beats, and a shifter takes the window for the
  next ``LANES`` k-mers from it. The first k-mers of a read leave in its first
  extractor cycle, and reads follow each other with no idle cycle. A read
  shorter than 31 bases still takes one cycle, which carries only its
  end-of-read mark, so it gets an unclassified result in its place. Every
  extractor cycle is one step on the interface to the count path, with the
  read's count side.

Hash
  A fixed XOR matrix (``HASH_ROW`` in ``kmc_pkg``) in one stage, one per lane.
  Each output bit is a parity tree over the selected k-mer bits.

Probe crossbar and lane windows
  Each lane holds a window of six entries, four pending probes and two on
  their way from the extractor. The extractor takes a window credit when it
  decides a step, and the credit returns only at the grant, so a four-entry
  window would leave only two probes to choose from. Every cycle a 5 x 4
  matcher grants at most one probe per lane and one per bank, from any entry
  of the window, since counting within a read is order-free. Each lane
  sends at most one probe a cycle and the memory latency is fixed, so bucket
  words return without conflict. A head-of-line queue would reach only about
  two thirds of the bank bandwidth and miss the throughput target.

Table banks
  A bucket word holds four slots of valid, fingerprint and taxon. A bucket
  write from the ring takes the bank ahead of probes for one cycle. A probe
  that meets a write to its bucket sees the old or the new word.

Return crossbar and compare
  The crossbar steers each bucket word to the lane that sent the probe. The
  compare unit matches the four slots against the fingerprint, and the lowest
  matching slot gives the taxon.

Hit queues and credits
  The table pipeline cannot stall, and a probe's count bank is known only
  after compare. Each lane therefore keeps a hit queue of six entries
  behind its compare unit, which covers the probes in flight from
  grant to compare. The matcher grants a lane's probe only while the lane
  holds a credit for a free entry in its own queue, and the credit returns
  when the hit or miss leaves. The count banks pull hits from the queues
  with valid and ready.

Hit crossbar and count banks
  Taxon t lives in count bank t[1:0], word t[10:5], byte t[4:2]. Each bank
  holds its share of both count tables and a coalescing buffer of six
  entries, matched on side and taxon, so a hit that matches a waiting
  entry adds to it. Five taxa in one bank and the entry being drained then
  fit, and a read whose hits fall on at most five taxa does not back up
  (except behind a whole-side clear, see Overflow). The
  read-modify-write takes one update a cycle and forwards in-flight updates
  to the same byte. It does not rely on the memory's read-during-write
  behaviour, which is undefined.

Candidates and overflow
  An update that reads a zero count appends its taxon to the bank's
  candidate list, eight entries per bank and side. When a ninth taxon of one
  bank arrives, the read is flagged as overflowed. After the read's last hit
  its whole side is scanned (64 words, the four banks in parallel), and all
  counted taxa are walked, so the result stays exact. The side is afterwards
  cleared whole (64 cycles) instead of by list.

Walkers
  Each walker has one parent table copy (word t[10:3], entry t[2:0],
  16-bit entries) and runs two walks that take turns on it, one cycle each.
  A walk climbs one level every two cycles. The parent word lands in the
  output registers, and in the next cycle the entry select drives the
  parent's word address. The walker stands along the macro's pin edge,
  because the address pins sit about 40 um above the data pins. A walk stops
  at the root, or after eight taxa with the malformed flag.

Count reads of walks
  Each step of a walk also needs the taxon's count from the side being
  walked. These reads are queued per count bank, off the climbing loop, and
  their sums are kept in registers apart from the walk slots. A climb
  therefore does not wait for a count bank, and a walk slot is free again as
  soon as its climb ends. A walk's score is final once its last count read
  has returned.

Result merge and queue
  A best register keeps the score and the path of the best leaf. A higher
  score replaces it, and an equal score keeps the lowest common ancestor of
  the two paths, which does not depend on order. Walks on the two walkers
  can finish in the same cycle, so the two finished walks are merged by the
  same rule in front of the register. After the walks the side's candidate
  bytes are cleared. Results leave through a four-entry queue in read order.

Read order and hazards
----------------------

Probes of one read may pass each other in the windows, and so may probes of
the next read. The following rules keep counts, walks and results apart.

* Reads use count sides 0, 1, 0, 1 and so on from reset. A read enters the
  lanes only once the walks of the side's last read have ended and its
  result has left, so one side fills while the other is walked, and at most
  two reads are open in the count path. The side's candidate bytes are still
  being cleared then, so the count banks hold that read's updates in their
  buffers until the clear is done.
* The read tracker counts each side's k-mers from the steps and their
  retirements (a miss dropped, or a hit written). A read is walked only
  after its last step and once all its k-mers have retired.
* Walks run in read order, and results leave in read order.
* On candidate overflow the whole side is scanned and all counted taxa are
  walked. The result does not depend on which taxa reached the lists first.
* A parent table write waits until no walk runs, then writes both copies in
  one cycle. Walks that would start meanwhile wait for it, so a walk
  sees one table throughout.
* The ring target answers each write or read in the frame's reply word,
  accepted or refused, and the host repeats a refused command. The engine
  refuses while its previous command is still being carried out, during a
  core reset and the count clear after it, and while a self-test is pending
  or running.
* After ``rst_n`` both count tables are cleared whole (64 cycles, all eight
  memories at once) with ``rd_ready`` low. The memories keep old counts
  through a reset and power up unknown, and a stale count would hide a
  candidate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - 4
     - ``fakeram_256x128``, one read-write port
     - table banks
   * - 2
     - ``fakeram_256x128``, one read-write port
     - parent table copies, written together
   * - 8
     - ``fakeregfile_64x64``, one read and one write port, bit write mask
     - two count tables of four banks, written by byte mask

Every macro sits behind ``kmc_sram_256x128`` or ``kmc_sram_64x64``, which
hold the self-test multiplexers and compare, and a clock gate for each
macro port. The kit's simulation models
have the wrong write behaviour or the wrong pin names, so the project
supplies its own models for simulation. The macros have a typical Liberty
view only (218 ps clock to output, 50 ps setup and hold), and the figures
below that rest on it are marked as estimates.

The Liberty view charges 1.345 pJ on each edge of every port clock (``clk``
of the 256x128, ``rclk`` and ``wclk`` of the 64x64) whether or not the port
is enabled, so an idle cycle costs as much as an access. The first whole
sign-off put 74.8 of the 87.6 mW of workload power in the memories (run 012).
Each port clock therefore runs through a ``kmc_clock_gate`` enabled by that
port's enable after the self-test multiplexer, with the gates' common test
enable (``scan_en`` from release 1.2). This change came after RTL freeze, for the
power report of run 012. Its review is in the review table, rows M1 onwards.

Clocks, resets and crossings
----------------------------

``clk`` runs the engine at 1.1 GHz (909 ps) from release 1.3, and ran it at
1.0 GHz up to release 1.2. ``ring_clk`` runs the ring node at 100 MHz,
and ``tck`` the test access port at 50 MHz. The three are asynchronous in
all modes but scan shift, where the tester runs ``clk`` and ``ring_clk``
in phase at 100 MHz.

* Core and ring logic reset synchronously behind two-flop reset
  synchronizers (``kmc_reset_sync``), because the kit's scan flops have no
  asynchronous reset. Both edges of ``rst_n`` and ``ring_rst_n`` pass through
  the two flops, so the raw pin reaches nothing but its synchronizer.
* The reset synchronizers are scan flops with no bypass, so capture takes
  the core and ring resets from the loaded pattern. A bypass multiplexer
  was tried and removed, because synthesis built it with a consensus term
  and the raw ``rst_n`` then reached every core register in func mode
  whatever the case analysis held (commit "Reset synchronizers without the
  scan bypass").
* The TAP controller resets asynchronously on ``trst_n`` and is not scanned.
* Ring to core, a four-phase handshake carries each command with its
  request held stable until acknowledged. TAP to core, the same handshake
  carries snapshot and self-test requests. The core holds its answers until
  the requester has the synchronized acknowledge.
* Every crossing keeps a bound with ``set_max_delay -ignore_clock_latency``
  and drops its hold check with ``set_false_path -hold``. The bound is
  shorter than the synchronizer delay, so held data has settled before its
  request is seen.
* No port accepts a transfer while the logic behind it is in reset. What
  each reset does alone and its minimum length are given in kmc_engine
  interface, section Resets.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Registers that load under an enable held 5.7 of the 40.1 mW of release 1.0
(run 017), because every one was a flop with a multiplexer feeding it back
and took its clock in every cycle. From release 1.1 synthesis turns these
enables into clock gates of the kit's gate cell (``ICGx1_ASAP7_75t_R``, the
cell behind ``kmc_clock_gate``), without a change to the RTL.

* A gate is inferred for every enable shared by at least 4 register bits,
  and at most 32 bits hang on one gate. The gate cell costs about as much
  clock power in a cycle as one flop's clock pin, so groups of fewer than 4
  bits save too little when idle. The largest groups are words of 60 to 128
  bits (probe windows, the beat buffer, result queue entries), so a wide
  word gets several gates on one enable. As built, synthesis infers 348
  gates over 6,295 bits, 341 on ``clk`` and 7 on ``ring_clk``. 24 of them
  stand behind the walkers' and the self-test sequencer's own gates.
* Synthesis ties the test enable of an inferred gate low. The floorplan
  stage joins it to the net that drives the instantiated gates' test
  enable. In release 1.1 that net is ``scan_en`` or ``scan_mode``, so every
  gate is open in capture and a stuck enable is not observed (review row
  G1). From release 1.2 it is ``scan_en``, and each gate follows its enable
  in capture (section Capture with the gates' enables).
* The tree is built through the gates. A gate stands ahead of its sinks'
  own subtree, so its clock arrives earlier than theirs, and the enable must
  meet the gate's setup at that earlier edge. The clock gating check of the
  cell's Liberty view times it in every mode and corner. Synthesis keeps the
  multiplexer where an enable is clearly late.
* The TAP's registers reset asynchronously on ``trst_n`` and keep their
  multiplexers, so no gate runs on ``tck``. The destination registers of the
  ring and TAP handshakes load on the synchronized request, so their gates
  are enabled from the destination domain. The held source words are gated
  by enables of their own domain and do not change while a request is open.
* Registers with a synchronous reset have the reset in their enable, so a
  gate is open while ``rst_n`` is held and the reset still reaches them. A
  gate's latch powers up unknown and is set by the first low phase of the
  clock.

Three groups of data registers loaded in every cycle, valid or not, and
held 3.2 mW between them in the first gated build (run 018): the lanes' compare words
and fingerprints with their delay line, the table banks' output words, and
the extractor's k-mer registers. Their data are read only behind a valid
bit, so from release 1.1 each loads only when its data are valid, and the
clock gates of synthesis then cover them too.

* A compare unit's delay stage loads behind the valid bit that enters it,
  and the compare register behind the last stage's valid bit. ``word_bank``
  then holds the last probe's bank while the lane idles.
* A table bank's output word loads in the cycle after a functional read
  (``read_done``, one register with a reset). A probe in the request
  register at edge 2 is read at edge 3, its word loads at edge 4, and the
  lane's compare register takes it at edge 5, so a lane reads the word only
  in the cycle after its own read.
* A k-mer register loads only with a step that makes its lane valid, so the
  hash and the lane window stay still while the extractor idles.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - ``ring_clk``
     - ``tck``
     - held by case analysis
   * - func
     - 1.0 ns
     - 10 ns
     - 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0, BIST select 0
   * - shift
     - 10 ns
     - 10 ns, in phase with ``clk``
     - 20 ns
     - ``scan_mode`` 1, ``scan_en`` left free
   * - capture
     - 1.0 ns
     - 10 ns
     - 20 ns
     - ``scan_mode`` 1, ``scan_en`` 0
   * - bist
     - 1.0 ns
     - 10 ns
     - 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0, BIST select 1

The BIST select is the output of one named register in ``kmc_mbist``, kept
through synthesis so that case analysis can hold it. Setup uncertainty is
30 ps and hold uncertainty 8 ps in all modes. In shift ``scan_en`` is left
free, so the paths through it are timed and get hold repair.

Floorplan
---------

This section gives the floorplan of releases 1.0 to 1.4. Release 1.5 keeps
its macro row and topology in a smaller outline, whose sizes are derived in
section Area derivative.

Data flows west to east. The drawing is not to scale. ``>`` or ``<`` marks
the edge that carries a macro's pins, and the narrow columns marked T0 and
T3 hold those banks' interfaces.

.. code-block:: text

                                 north: ring pins over the ring node
   +--------+----+--+----+---------+----+--+----+--+----+---+----+----+---------+----+
   | ring   | T0 |  | T1 | T1, T2  | T2 |  | T3 |  | CA |   | CB | P0 | walkers | P1 |
   | node   | MY |T0| MY | ports,  | R0 |T3| R0 |  | MY |RMW| R0 | MY | and     | R0 |
   |        |   >|  |   >| return  |<   |  |<   |  |   >|   |<   |   >| result  |<   |
   | read   |    |  |    | xbar,   |    |  |    |  |    |   |    |    | merge   |    |
   | port,  |    |  |    | compare |    |  |    |  |    |   |    |    |         |    |
   | extr,  +----+--+----+---------+----+--+----+  |    |   |    +----+---------+----+
   | hash,  |                                      |    |   |    |                   |
   | lanes  |  band: hit crossbar, BIST sequencer, +----+---+----+                   |
   |        |  TAP, status capture, result queue, east-west buses                    |
   +--------+------------------------------------------------------------------------+
    west: read pins            south: TAP, scan, clk, rst_n           east: result pins

* Each 256 x 128 macro has all its pins on one M4 edge, so the table banks
  face in pairs. T0 and T1 are mirrored (``MY``) with their pins to the east,
  and T2 and T3 keep ``R0`` with their pins to the west. T1's and T2's
  interfaces stand in the centre channel with the return crossbar and the
  compare units. Only T0's and T3's words cross one macro, on M6, the one
  horizontal signal layer free over a macro.
* The count banks stand in two columns of four, side A (``CA``) and side B
  (``CB``), with their pins facing the read-modify-write logic between them.
  Stacked count memories keep one row (0.27 um) between them. With one M4
  track between neighbours, pins snapped to the tracks came 32 nm apart
  against the 72 nm that the wide M4 shapes need, and the router could not
  mend it (run 007).
* The parent copies face the walkers between them, so the ancestor loop is a
  few microns long.
* The 84 um macros sit flush with the north edge of the core, so no short row
  is left above them. The band below carries the east-west buses on M4 and
  M6 and holds the test logic beside its south pins.
* The pin sides are listed in kmc_engine integration notes, section Pins.
  The ring pins sit at the west end of the north edge over the ring node,
  the longest stretch of that edge free of macros.

The core is sized from the cells of the floorplanned netlist (after the scan
swap, before repair and the clock tree) and the macros, at a starting
utilization of 53%.

.. list-table::
   :header-rows: 1

   * - item
     - arithmetic
     - area (um2)
   * - table and parent macros
     - 6 x 16.72 x 84
     - 8,427
   * - count macros
     - 8 x 8.36 x 28
     - 1,873
   * - standard cells at the floorplan (estimate)
     -
     - 5,300
   * - core
     - (8,427 + 1,873 + 5,300) / 0.53
     - 29,400

At 1.6:1 that is about 217 x 136 um. The die is the 1.6:1 rectangle and the
core sits inside it with the floorplan's margin m on each side, so the die
height H follows from (1.6 H - 2m)(H - 2m) = 29,400 um2 and the core is
slightly wider than 1.6:1. The macros take 6 x 16.72 + 2 x 8.36 = 117 um of
the width, which leaves about 100 um for the west column and the five
channels. The band under the table macros is about 136 - 84 = 52 um high,
and under the count columns (4 x 28 = 112 um) about 24 um. The floorplan
script applied the same rule to the netlist it was given until RTL freeze.
The frozen netlist gave 6,301.9 um2 of cells after the scan swap, and with
the macros that set the outline below (run 012, 33,011.9 um2 of die). The
outline has been fixed in the settings since then, and the floorplan only
reports the utilization that a netlist gives in it. The layout check holds
that figure within one point of 53%.

.. list-table::
   :header-rows: 1

   * - box
     - lower left (um)
     - upper right (um)
     - size (um)
   * - die
     - (0, 0)
     - (229.824, 143.640)
     - 229.824 x 143.640, 1.6:1
   * - core
     - (2.160, 2.160)
     - (227.664, 141.480)
     - 225.504 x 139.320, 31,417 um2

Clocking
--------

``clk`` enters at the centre of the south edge and feeds one tree, which
carries the registers and the memory clock pins alike. The tree builder
keeps the memories as sinks and is given a latency of -50 ps on their clock
pins, which it builds as real skew. The memories' clock gates stand between
the tree and those pins, and the tree builder carries the advance back
through them to the gates' clock pins (run 016). The latency is removed
again after the tree, so timing sees only the built arrivals. The memories are then clocked
about 50 ps early at SS and 29 to 35 ps early at FF (run 006). The early
clock costs the same amount of setup on paths into a memory, which the
budgets below include.

We first took the memory clock pins off before the tree and hung each
memory back on it through a buffer fed from an early tree net. The early
nets lie near the root, far from the memories, and the long wire either
slowed the memory again or spread the registers. In run 006 the trials of
that method needed 266 to 570 hold cells against 212 for the built advance,
and three of the four had more skew at FF (53.5 to 68.7 ps against
38.3 ps). The fourth did not clock the memories early at all. A tree balanced
without the advance needed 202 hold cells, so the advance buys little hold
and is kept for the margin on memory read paths. The balanced tree is the
fallback if skew binds.

The tree uses SLVT buffers with a skew bound of 30 ps and a sink slew aim of
60 ps, and its trunks run on M5 to M7. On the routed layout the sign-off's
clock check passed with 9.6 ps of skew, 206 ps of latency and 26 ps of clock
slew (run 008).

Clock gates stand behind ``kmc_clock_gate`` (an integrated clock gate with
a test enable), one for each lane group, bank interface and walker, and one
for the BIST sequencer. The test enable is ``scan_en`` from release 1.2, so
every gate passes the clock in shift and follows its enable in capture.
``ring_clk`` has a
small tree at the ring node and the ring side of the bridge in the
north-west corner, and ``tck`` one at the TAP in the south band.

Power grid
----------

Rails run on M1 and M2 along the rows, and straps on M8 and M9 only, so M3
to M7 stay free for signals apart from the via stacks.

* M9 runs vertically in VDD and VSS pairs across the whole core. The
  floorplan widens each channel until a pair of 1.6 um straps fits between
  its halos and picks the pitch (9.6 to 10.56 um) that leaves the widest
  west band. The grid then lays two pairs of 1.4 um straps, 1.0 um apart, in
  each of those pitches, so the pairs repeat every 4.8 to 5.28 um over cells
  and memories alike (run 014), every 5.08 um in the final layout. From
  release 1.3 the pairs start as far west as they fit, which adds a pair
  along the west edge (run 025).
* M8 runs horizontally in 0.14 um straps, each midway between two rails, so
  that every rail keeps its own stack to each M9 strap of its net (run 009).
  Two VDD and two VSS straps lie in every six rail gaps (1.62 um), because
  the west and south bands, far from the bumps at the worst alignments, draw
  their current sideways through M8 (run 014). The memories' stacks that an
  M8 strap of the other net covers are left out. From release 1.3 the two
  gaps left empty are filled too wherever no memory lies under them, 0.3 um
  clear of every memory, so that the cells have three straps of each net in
  every six gaps (run 025).
* Each rail has a one-cut stack to every M9 strap of its net that it
  crosses, so a row meets a stack of each net every 5.08 um. From release
  1.3 every such stack has a second one 0.45 um to its east under the same
  strap, wherever the rail reaches that far, which halves the resistance from
  the rail to M9 (run 025). The memories'
  M4 supply pins have stacks with arrays of cuts to the M9 straps over them,
  at a cut pitch of 0.114 um, which the V6 spacing rule needs.

The bumps form a 50 um array with VDD and VSS in a checkerboard. The sixteen
copies do not sit alike under the array, so the mesh is uniform and each
bump lands on straps of its own net wherever a copy is placed. A 16 um pad
covers three straps of its net, and the drop analysis takes its sources on
those straps. The sign-off solves the drop at its own load and bump
alignment, and ``make ir-check`` solves it at 1.25 times the workload's
power of the cells and the specified memory powers, at the sign-off's
alignment and at the worst ones found for a copy (both mirrored, and with
the nets swapped).

Test
----

Scan
  Flops are swapped for scan flops after the floorplan and stitched by
  location after global placement into 16 chains, whose lengths must be
  within 2% of each other. A lockup latch sits wherever a chain passes
  between ``clk`` and ``ring_clk`` flops. A synchronizer's first stage,
  reset synchronizers included, never ends a chain, since its output would
  then reach a port. ``scan_en`` is buffered as a tree. The scan ports stand
  in the RTL, with their outputs tied low there.

TAP
  An IEEE 1149.1 controller with a 4-bit instruction register. The
  instructions and data registers are listed in kmc_engine interface,
  section Test access port.

BIST
  A central March C- sequencer in ``kmc_mbist`` broadcasts each operation
  through a pipeline to all fourteen wrappers, which test their memories in
  parallel at core speed and compare locally. A start lets the read on the
  port finish, holds ``rd_ready`` low, waits until all results have left,
  and then runs. The tables must be loaded again afterwards.

Capture with the gates' enables (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.1 every clock gate's test enable is ``scan_en`` or
``scan_mode``, so all 374 gates are open in capture and a pattern cannot see
a stuck gate enable or any logic that feeds only enables (review row G1).
Release 1.2 makes the test enable ``scan_en`` alone. In shift every gate is
open as before. In capture (``scan_mode`` 1, ``scan_en`` 0) every gate
follows its functional enable, so a capture pulse is a cycle of operation at
every register: the 348 gates that synthesis infers on ``clk`` and
``ring_clk`` and the RTL's gates of the walkers, the self-test sequencer and
the probe window writes.

* The memory gates follow their enables in capture too. A macro's own
  enables (``ce_in`` and ``we_in`` of the 256x128, the read and write
  enables of the 64x64) carry the same signal as its gate's enable, so the
  memories do exactly the same in capture whether their gates are open or
  not. Leaving them open would need the register gates' test enables moved
  to another net, which is some 350 pin connections instead of one, and
  would clock every idle memory in each capture pulse. The macros are not
  scanned, and a pattern generator models their outputs as it did before.
* The masks of release 1.1 are final, so the change is a metal-only ECO on
  its routed database. The test enable is one OR cell (``_4459_``) whose
  inputs are the input buffer of ``scan_mode`` (``input3918``) and a net of
  the ``scan_en`` tree (``net2163``), and a tree of 36 buffers and inverters
  carries its output to the 374 test enable pins. The ECO moves the input of
  ``input3918`` from the ``scan_mode`` port to ``net2163``, about 4 um away,
  so both inputs of the OR carry ``scan_en``. No cell is added, removed,
  moved or resized, and two nets are routed again (``scan_mode``, which
  loses its only load, and ``net2163``).
* ``scan_mode`` is then read by nothing. The port stays, because the pins
  and the outline are frozen and the constraints name it in their case
  analysis. The sign-off configuration of the ECO lists it as an unread
  input with that reason, and the integration notes tell the chip to drive
  it as before or tie it.
* The RTL change is one line of ``kmc_engine`` (the test enable becomes
  ``scan_en``), kept as a patch beside the ECO script, so that the frozen
  RTL still rebuilds release 1.1 and the ECO's netlist is proved equal to
  the patched copy.

Timing of the change, mode by mode:

* Operation and self-test hold ``scan_en`` and ``scan_mode`` low, so
  nothing changes there.
* Capture: case analysis now holds the test enable at 0 instead of 1. Each
  gate's enable is then checked against the gate's clock at 1.0 GHz in
  capture, by the paths, clock tree and uncertainty of operation. In
  release 1.1 these checks were dropped in capture because the test enable
  was constant high. Capture leaves the BIST select free, where operation
  holds it at 0 and bist at 1, so capture also times the paths from the
  select register through the self-test multiplexers to the memory gates'
  enables, which no mode timed before.
* Patterns launch off capture only. ``scan_en`` changes only while
  ``clk`` and ``ring_clk`` are held low, and at least the shift budget
  (5 ns) ahead of the next rising edge, when it falls into capture and when
  it rises again for the unload, because every gate must be open again
  before the first unload edge. A gate's latch is transparent while its
  clock is low, so only setup to the rising edge counts, and shift times
  it. Launch off shift would need ``scan_en`` at every gate within one core
  period, which no mode times.
* Shift: the test enable was a constant before and is now ``scan_en``, so
  the path from the ``scan_en`` port through the OR and its tree to the 374
  gates is timed at 10 ns. It leaves the ``scan_en`` tree at a net that
  already meets hold at the scan flops it drives. A gate stands ahead of
  its registers in the clock tree, so its clock edge is earlier than theirs,
  and with the OR and its tree added on the data side hold at the gates has
  more margin than at those flops, at FF too.
* Lockup latches stand only in the scan path between ``ring_clk`` and
  ``clk`` flops. Shift opens every gate as before, so the shift timing of
  the chains does not change, and in capture the flops take their
  functional data.
* The 7 gates on ``ring_clk`` take the same test enable and follow their
  enables in a ``ring_clk`` capture pulse. The 24 inferred gates behind the
  walkers' and the sequencer's own gates load only when both gates are
  open, as in operation.

A memory gate drives only the clock pin of a macro, which is not scanned,
so its enable is still not observed by scan. Stuck at 0 it stops every
access and the self-test finds it; stuck at 1 it only costs the memory's
idle clock power, and no test finds it. Patterns of release 1.1 expect every
gated register to load in capture and fail on release 1.2, so the chip's
patterns must be generated again from the netlist of release 1.2.

The change is checked on the ECO's routed netlist: from random scan loads
one ``clk`` pulse in capture and one in operation must unload the same
values register by register (release 1.1's netlist must differ), each
register gate's enable stuck at 0 and at 1 is injected and counted as
found or not by the same patterns, and the scan shift, the bench at gate
level, the self-test and the four-state reset check run on it.

Speed grade (release 1.3)
-------------------------

Release 1.3 runs ``clk`` at 909 ps (1.1 GHz) at the same slow corner, with
5% OCV, 30 ps of setup and 8 ps of hold uncertainty, and replaces release
1.2 where it stands: the ports, the pins' shapes and places, their order and
the outline are release 1.2's (``flow/pins_release_1.2.txt``, checked by
``signoff/kmc_engine_dropin.toml``). The specification's limits stay at
1.0 GHz, and the configuration of the release adds its own goals: the
period at most 0.909 ns and the workload power at most 39.6 mW (36 pJ a
cycle).

Every target that counts cycles keeps its count, since the RTL is the same
apart from the capture change: a hit lands at edge 10 of the allowed 12, a
walk climbs a level every two cycles, a read takes 43 cycles on the workload,
and the self-test takes 2,561 cycles. In time these become shorter by the
ratio of the periods. The ports keep their absolute delays outside, so the
inside budgets shrink by 91 ps (see Budgets). The crossing bounds between
``clk``, ``ring_clk`` and ``tck`` and the reset bound are one core period,
909 ps. The scan ports outside shift get half a core period, 454 ps.

The placed timing at 909 ps failed on two classes after the tree (run 025):
a count bank's coalescing compare into the hit queues' and the crossbar's
credits, and ``res_ready`` into the result queue's gate enable. Repair
closed both with sizes and thresholds, at an SLVT share of 14.9%, so no
stage was added and the data path table above holds as it is.

The drop at 1.25 times the peak rises with the clock, because the cells'
and the memories' dynamic power follow it. We take the cells over the peak
window at 909 ps, scale the walkers' cells to both walkers busy in every
cycle, and the memories to 1.1 times their specified power. The grid keeps
its pitch and the bumps their 50 um array, and gets M8 in every rail gap
over the cells, a second stack on every rail stack and an M9 pair along the
west edge (see Power grid and run 025).

Area derivative (release 1.5)
-----------------------------

Release 1.5 closes the same netlist at 909 ps in a die of at most
26,000 um2, so that sixteen engines take about 94,000 um2 less. The RTL,
the constraints and every target of release 1.4 stay. Only the outline, the
pin places and what follows from them change, so release 1.5 is not a
drop-in for release 1.4.

Why release 1.4 left space empty
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4 the cells took 5,802 um2 of a core of 30,337 um2, and the
macros 10,300 um2, so 29% of the free area held cells. Three things drew
the cells into one clump south of the macro row:

* The global placer was given a target density of 0.62. It packs cells up
  to that density wherever wire length pulls them and has no force that
  spreads them further, so about half of the free area could stay empty.
* Every memory's pins lie on one edge, and the wide buses sit at the south
  end of it: a table memory's read word on the lowest 37 um of its 84 um
  edge, and a count memory's read data on its lowest 6 um. The bank output
  registers, the return crossbar, the compare units and the count logic
  follow those pins, so the channels stayed empty above them.
* The timing-driven pass pulls the read port, the extractor and the lanes
  towards the read pins (44 to 76 um up the west edge) and the result queue
  towards the result pins (27 to 54 um up the east edge), both at or below
  the bottom of the macro row (55 um).

The new floorplan keeps the same density and topology, and takes the empty
space out instead: the core is 14 um lower, so the band under the macro
row shrinks from 53 to 39 um, the channels are as wide as their logic and
a strap pair need, and the west band shrinks from 37 to 15 um.

Outline
~~~~~~~

The die is 3,776 sites by 472 rows, 203.904 x 127.44 um (25,985.5 um2,
1.6000:1), and the core keeps the eight-row margin on every side.

.. list-table::
   :header-rows: 1

   * - box
     - lower left (um)
     - upper right (um)
     - size
   * - die
     - (0, 0)
     - (203.904, 127.440)
     - 25,985.5 um2
   * - core
     - (2.160, 2.160)
     - (201.744, 125.280)
     - 199.584 x 123.120 um, 24,572.8 um2

The floorplan reports 5,839.9 um2 of cells after the scan swap and
10,299.5 um2 of macros, 65.7% of the core (release 1.7; release 1.5's
netlist gave 5,813.0 um2 and 65.6%). This departs from the
specification's starting utilization of 53%, which release 1.4 keeps
(53.1%). A 53% start with this netlist needs the 30,337 um2 core of
release 1.4.

Macro field
~~~~~~~~~~~

The macros stay in one row along the north edge of the core, in release
1.4's order and orientations. The table and parent memories (84 um) leave a
band of 39.0 um under them, and the count columns (four 28 um memories and
three 0.27 um gaps, 112.8 um) leave 10.3 um, of which 34 rows lie clear of
the halo.

The macros take 6 x 16.72 + 2 x 8.36 = 117.0 um of the 199.6 um core
width, which leaves 82.5 um for the west band and seven channels. Each
channel with logic needs its logic's area at a density of 0.6 over the
taller column beside it, and at least 8.5 um, which holds one pair of
1.6 um M9 straps clear of the halos. The floorplan script aligns each
channel to a pair of the grid, which lays two pairs in each M9 pitch, and
gives the rest to the west band. It also keeps the grid's first strap
within 1.5 um of the core's west edge (see Bumps and grid), and keeps the
count columns and P1 where no M9 strap crosses the end of their memories'
supply pins on the signal pin edge. A strap across that end loses its
stacks to the pins there, which left each memory of a column with one of
its two VDD straps, or brings a stack's M4 too near a signal pin. The pitch
and offset are chosen to leave the widest west band. In release 1.7, with a
pitch of 10.40 um from 0.054 um:

.. list-table::
   :header-rows: 1

   * - channel
     - logic
     - area (um2)
     - needs (um)
     - width (um)
   * - west band
     - ring node, read port, extractor
     - about 640
     - 8.7 and a strap pair
     - 16.76
   * - T0 to T1
     - T0 interface
     - 72
     - 8.53
     - 9.58
   * - T1 to T2
     - T1 and T2 interfaces, return crossbar, compare
     - 713
     - 14.15
     - 14.17
   * - T2 to T3
     - T3 interface
     - 72
     - 8.53
     - 10.60
   * - T3 to CA
     - none (halos)
     -
     - 2.16
     - 2.17
   * - CA to CB
     - count banks, read-modify-write, candidates
     - 1,214
     - 18.09
     - 18.10
   * - CB to P0
     - none (halos)
     -
     - 2.16
     - 2.18
   * - P0 to P1
     - walkers
     - 247
     - 8.53
     - 8.98

Areas are those of the synthesized netlist before the scan swap, which
adds about 10%, and the widths count both halos. So a channel holds its
own logic at about 0.6 only when all of it sits there, and the centre
channel would be 81% full. It never is, because the placer spreads the
units over the channel and the band below. On the placed layout of release
1.5 no region is fuller than 56% (cell area over row area):

.. list-table::
   :header-rows: 1

   * - region
     - rows (um2)
     - cells (um2)
     - share
   * - west band
     - 2,070
     - 822
     - 39.7%
   * - band under the macro row
     - 6,944
     - 3,211
     - 46.2%
   * - T0 to T1
     - 590
     - 304
     - 51.5%
   * - T1 to T2
     - 1,027
     - 471
     - 45.9%
   * - T2 to T3
     - 677
     - 354
     - 52.3%
   * - CA to CB
     - 1,343
     - 755
     - 56.2%
   * - P0 to P1
     - 576
     - 143
     - 24.9%

The band under the table memories (39 x 100 um) takes the probe crossbar
and the lane windows (900 um2), the hit queues (295 um2), the hashes and the
test logic. The band under the count columns and the parent memories takes
the result queue (295 um2) beside the result pins.

We also placed and routed a second floorplan, with T0 turned to face the
west band, back to back with T1, and the channels sized with the scan
swap's growth and both halos (run 029). It met timing with more margin but
took 10% more wire and 300 more hold buffers than release 1.4, against the
power goal's 1.8% of headroom, so the row keeps release 1.4's orientations.

Channel tracks
~~~~~~~~~~~~~~

The signal layers give 62.3 horizontal tracks per um of height (M2 25.9,
M4 20.8, M6 15.6) and 64.2 vertical tracks per um of width (M3 27.8, M5
20.8, M7 15.6).

* T0's and T3's 128-bit bucket words cross T1 and T2 on M6, the one
  horizontal signal layer free over a memory (the memories block M1 to M4
  only): 84 um of M6 holds 1,312 tracks, and release 1.4 used 360 over T1
  and 315 over T2.
* The return crossbar takes 4 x 128 bits in and gives 5 x 128 bits to the
  compare registers. The words leave T1's and T2's pins on M4 along the
  lowest 37 um of the centre channel, where 2,300 horizontal tracks cross
  it. The channel's 12.1 um between halos hold 776 vertical tracks, less a
  strap pair's stacks, and release 1.4 used 464 of them at the height of
  the read pins. Most of the compare logic sits in the band below, as it
  did in release 1.4, so the words turn down into the band within the
  channel.
* The probe crossbar sends each bank only its request (8 address bits,
  enables and lane), about 12 wires a bank, up the channels to the address
  pins at the north end of each pin edge.
* Under the count columns, 10.3 um of M4 and M6 give 374 horizontal tracks
  (M2 adds more between the cell pins) for the walkers' count reads and the
  64-bit result word, and release 1.4 used 148 of them under CA. M6 over
  the count memories is free as well.

Pins
~~~~

Each edge keeps release 1.4's pins in their order, on the same layers and
with the same shapes and spacing (``make pin-places``,
``flow/pin_places.py``):

* The 154 read pins (at least 0.096 um apart, two M4 tracks) stand around
  the scaled centre of the west edge, from 38.7 to 69.7 um, beside the read
  port in the west band.
* The 66 result pins stand from 12.9 to 39.9 um up the east edge, below the
  ends of the rows beside P1 (40.15 um). P1 is flush with the core's east
  edge, so a pin beside it would need about 10 um of M5 in the margin.
* The 70 ring pins stand over the west band (5.6 to 14.0 um), as in
  release 1.4 over the ring node.
* The 41 test, scan, clock and reset pins are scaled with the south edge,
  from 6.4 to 193.0 um, with ``clk`` 0.4 um from its centre.

Two port paths are not registered beside their pins. ``rd_ready`` comes
from the count banks' clear state through logic, and ``res_ready`` drives
the result queue's clock gate enable. Both are about 200 um long in either
release. They are timed as the classes "port rd_ready" and "input port to
gate enable" at placement and on both sides of the repair after the tree.

Bumps and grid
~~~~~~~~~~~~~~

We counted the bumps of the 50 um checkerboard that land on the M9 straps
at every alignment, in 1 um steps and with both polarities
(``flow/bumps.py --census`` on the floorplan):

.. list-table::
   :header-rows: 1

   * - VDD and VSS bumps
     - release 1.4
     - release 1.5
   * - 3 and 3
     - none
     - 4.3%
   * - 4 and 4
     - 16.6%
     - 49.7%
   * - 4 and 5, 5 and 4
     - none
     - 3.6%
   * - 5 and 5
     - 9.4%
     -
   * - 6 and 6
     - 47.4%
     - 42.3%
   * - 7 and 8, 8 and 7
     - 26.6%
     -

So without more the worst alignment has three bumps a rail against four,
and each bump feeds a third more current over a slightly larger area. A sheet model of
both outlines put the worst drop 1.26 to 1.29 times release 1.4's, 3.3 to
3.4%. The drop check takes the alignment with the fewest VDD bumps and the
farthest point from them, its mirror, and both with the nets swapped, so it
judges the grid at three bumps a rail.

We solved the drop on the first placement of the new outline with release
1.4's cell powers over the peak window (run 029): 2.85% at worst, at the
cells west of the first M9 strap, which stood 4.5 um inside the core. The
floorplan now keeps that strap within 1.5 um of the edge, as release 1.3's
grid does. On the routed layout the check still failed at three bumps a
rail, with 21.6 mV (3.42%) on VDD at a clock buffer in the south-west band,
about 80 um from the nearest VDD bumps.

M8 fills every rail gap over the cells and every rail stack is doubled, and
M9 carries two straps every 5.16 um (5.20 um in release 1.7). The three-bump alignments come from
the width: the core is
199.6 um wide, under four bump pitches, so the first and last M9 straps
stood 196.1 um apart and a column of bumps could fall beside them at both
edges. A ring of VDD and VSS on M8 and M9 in the die margin (0.48 um sides,
0.2 um apart, 0.36 um outside the core), joined to the straps of both layers,
takes the outermost M9 to 0.88 and 203.02 um, 202.1 um apart. Every
alignment then puts at least four bumps of each net on the grid:

.. list-table::
   :header-rows: 1

   * - VDD and VSS bumps
     - without the ring
     - with the ring
   * - 3 and 3
     - 4.3%
     - none
   * - 4 and 4
     - 49.7%
     - 45.1%
   * - 4 and 5, 5 and 4
     - 3.6%
     -
   * - 5 and 5
     -
     - 2.9%
   * - 6 and 6
     - 42.3%
     - 48.9%
   * - 7 and 8, 8 and 7
     -
     - 3.1%

The ring's sides carry only the current of the bumps over the margin, since
their pads cover the core's first straps too. With the ring the worst case
on the routed layout was 18.95 mV (3.01%), again in the south-west band,
about 74 um from the nearest VDD bumps (run 029). The M9 straps were then
widened from 1.4 to 1.54 um, the widest that keeps the 1.0 um spacing of
wide metal at pairs 5.16 um apart, so each net has 30% of M9 in place of
27%. On the routed layout with that grid and release 1.5's cell powers of
the first routed build, the worst case at four bumps a rail was 17.34 mV
(2.75%). The grid keeps release 1.4's design otherwise.

Minimum score
-------------

The minimum score of kmc_engine interface, section Classification, is
built from the RTL like the rest of the engine. Release 1.6 had added it as
a functional ECO of release 1.5's routed database, with the changes as
patches in ``eco/`` and the ECO stage in ``flow/functional_eco.tcl`` and
``flow/eco_patch.py`` (runs 032 to 035). Those files stay in the tree,
outside the build and CI, and run at commit 20e5cfb.

* ``kmc_regs`` holds ``min_score[10:0]``, reset by the core reset and
  written when a ring write to 0x0004 starts, as ``run`` is written from
  0x0001. The read mux gets the entry for 0x0004. The 11 bits load under
  an enable, so synthesis gives them a clock gate of their own (4 bits or
  more take a gate).
* ``kmc_engine`` and ``kmc_count_path`` pass ``min_score`` to
  ``kmc_result``.
* ``kmc_result`` forms ``classified = best.valid && best.score >=
  min_score`` and uses it in place of ``best.valid`` for the taxon, score,
  unclassified and tie fields of the result word. The compare sits between
  the best register and the result queue's entry registers, in the cycle in
  which the result is pushed. Nothing else in the pipeline moves, so every
  latency and throughput figure stays.

``res_valid`` falls with the core reset at the third ``clk`` edge after
``rst_n`` falls, as ``rd_ready`` does. ``res_data`` and the queue's pop
keep the plain queue condition, so the reset reaches only the one port
path.


Self-test and test port timing
------------------------------

Self-test asked for within a read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A self-test waits for the read on the port to end, and the ring refuses
every write while the test is pending, so the run bit cannot be set again
then. The extractor's port therefore stays open for the rest of an open read
while the test is pending (``read_finish`` in ``kmc_engine``: the run bit or
a pending test), and new reads still need the run bit through
``read_enable``. Nothing else that the pending test waits on depends on the
ring: the extractor drains on its own once the last beat is taken, results
leave on ``res_ready``, a command already in the core ends by itself (a
parent table write only waits for walks), and the count-table clear ends by
itself.

Test port update edge
~~~~~~~~~~~~~~~~~~~~~

IEEE 1149.1 updates the instruction on the falling edge of ``tck`` in
Update-IR, and ``tck`` may stop low after it. The instruction register (with
its IDCODE load in Test-Logic-Reset) and the bridge's request and snapshot
registers change on that falling edge and keep ``trst_n`` as an
asynchronous clear. Synthesis builds them from the rising-edge flops with a
clear on an inverted ``tck``, about 105 flops on that inverter. The paths
between the two edges have half a ``tck`` period, 10 ns at 50 MHz. The
acknowledge synchronizer into ``tck`` stays on the rising edge, half a
period ahead of the registers that read it. The TAP's flops stay out of the
chains.

From the falling edge, the request reaches the two-flop synchronizer into
``clk`` after its crossing delay A (152 ps in the layout, bounded by the
constraints' maximum delay of one ``clk`` period), and sets the pending
state three ``clk`` periods after A plus setup, or four where the first
stage resolves late. That holds ``rd_ready`` low at once, so no read begins
more than 6 periods after the edge (3 in simulation). The ring sees the
refusal through one more ``clk`` register and its own two-flop
synchronizer: ``core_blocked`` is set by A plus setup plus four periods, and
a reply is refused about 30 ns (three ``ring_clk`` edges) after that, 34 to
36 ns after the falling edge at 0.909 and 1.0 ns. That leaves about 4 ns of
the specification's 40 ns window at every ``tck`` up to 50 MHz.

Count bank drain order
----------------------

New taxa take the lowest free entries of a count bank's update buffer. If
the drain also took the lowest drainable entry, then with the tail of one
read and the head of the next in one bank the newer read's taxa would cycle
through the low entries, and the older read's entries, its walks and the
side change would be delayed by the newer read. So a bank drains the lowest drainable entry of the walk
side first, and any drainable entry only when the walk side has none. The
walk side changes as each read's result enters the result queue, so it
always holds the oldest open read. ``walk_side`` is already a registered input of the bank,
and the rule adds a second six-entry priority pick and a 2:1 select in front
of the update register, and no state.

The other fixed priorities cannot hold an older read for long. The
walk-read arbiter, the candidate, scan-mask and free-slot picks and the
walkers' slots serve one read at a time, and the probe crossbar's starting
lane rotates every cycle. The count bank's grant of new taxa (the lowest
lane leads) can refuse an older read's hit while lower lanes bring a newer
read's taxa, but only while that newer read still has k-mers, since a third
read cannot open a side, so its wait is bounded by one read.

Size
----

The engine is sized by ``LANES`` to come nearest 50,000 placed cells. Three
to five lanes were synthesized and four and five placed with the same
settings (run 004). Cell counts leave out taps and memories.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells after synthesis
     - registers
     - cells after detailed placement
   * - 3
     - 32,357
     - 6,462
     - not placed
   * - 4
     - 37,214
     - 7,053
     - 40,258
   * - 5
     - 41,296
     - 7,640
     - 44,088

Five lanes come nearest the target once the clock tree and hold repair are
added, so ``LANES`` is 5. The routed layout at five lanes has 45,980 cells,
1,044 of them hold buffers (run 007).

Budgets
-------

Throughput
  A 150-base read has 120 k-mers, which take 120 / 5 = 24 extractor cycles
  at five lanes. Bank conflicts slow the fill. The probe path's unit bench
  (not kept) measured 3.51 probes granted a cycle at five lanes and 3.32 at
  four, so the fill takes 34.2 cycles a read at five lanes and 36.2 at
  four. Five taxa of depth 8 need 8 levels x 2 cycles = 16 cycles a walk,
  and the four walk slots (two walkers, two walks each) take them in two
  rounds of 16 cycles. With the walk start and the merge that is about 40
  to 44 cycles. The candidate clear runs after the walk, beside the next
  read's fill. The side being filled and the side being walked overlap, so
  a read costs the longer of the two. The testbench's workload
  run measures 44 cycles a read at five lanes against the target of 50 (the
  sign-off's bench check).

Count bank conflicts in the walks
  Five walks of eight taxa need 40 count reads. If they all fall on one bank
  and the climb waited for them, the four concurrent walks would share one
  read a cycle, so the first round would take 32 cycles, the second 16, and
  the read about 56 cycles. With the count reads queued per bank off the
  climbing loop, the climbs keep their 32 cycles and the 40 reads drain at
  one a cycle beside them. That gives about 40 cycles plus start and merge.
  The walk of one side and the clear and fill of the other must also fit in
  two reads' time. Released only after its clear, a side took 6 cycles of
  clear, about 48 of fill and 47 of walk, 51 to 52 cycles a read at the top
  level (run 016). The side is now released as its result leaves, and the
  clear runs while the next read's first hits are still on their way, which
  gives 49 cycles a read against 50 (bench run walks, case walkbank_long).
  The margin stays small in this corner case.

Overflow
  An overflowed read is exact but slow. The side scan takes 64 cycles, and
  each counted taxon is walked, at most 120 for a 150-base read, so up to 30
  rounds of 16 cycles, then a 64-cycle clear. Such a read holds its side for
  about 540 cycles. The side goes to the next read as the result leaves, and
  that read's updates then wait in the count banks' buffers for up to 64
  cycles, so its hits back up into the hit queues and lanes meanwhile. The
  throughput target covers only reads whose hits fall on at most five taxa.

Latency
  A hit lands at edge 10, two edges inside the specification's bound (see
  Data path).

Count read-modify-write (estimate)
  The read word goes through byte select, forwarding and the saturating add
  into the write register in one cycle, and the register drives the write
  port in the next.

  .. list-table::
     :header-rows: 1

     * - step
       - allotted (ps)
     * - memory clock to output, typical view
       - 218
     * - 10% derate on a typical-only view
       - 22
     * - byte select, 8 to 1
       - 70
     * - forwarding select
       - 50
     * - 8-bit saturating add
       - 130
     * - setup at the write register
       - 30
     * - total, against 909 - 30 = 879
       - 520

  The write register then reaches the write port with its clock to
  output (about 60 ps), wire (80 ps), the memory's setup (50 ps) and the
  early memory clock (50 ps at SS), about 240 ps. The SLVT share was 8.8%
  at placement (run 005), well under the cap of 32%.

Ancestor loop (estimate)
  The loop spans two cycles. In the first, the memory's 218 ps plus 22 ps
  derate, about 40 ps of wire along the pin edge and 30 ps of setup, less
  the 50 ps of early clock, come to about 260 ps. In the second, the output
  register (60 ps), the entry select (70 ps), the walk and self-test address
  multiplexers (60 ps), 40 ps of wire, the memory's setup (50 ps) and the
  early clock (50 ps) come to about 330 ps. Both fit in 879 ps only while
  each walker stands at its parent copy's pin edge.

Ports
  Port delays count from the mean clock arrival at the registers, so the
  clock tree's insertion delay is not charged to them. Every port signal is
  registered beside its pin, with no logic between, and the handshake inputs
  drive only the enables of those registers. Every port but the clocks gets
  a buffer of its own before the clock tree is built (run 008).

  .. list-table::
     :header-rows: 1

     * - ports
       - outside
       - inside (one cycle less outside and 30 ps)
     * - ``rd_*``, both directions
       - 400 ps
       - 479 ps (570 ps at 1.0 GHz)
     * - ``res_*``, both directions
       - 450 ps
       - 429 ps (520 ps at 1.0 GHz)
     * - scan, outside shift
       - 454 ps (half the core period)
       - 425 ps
     * - ring, both directions
       - 4 ns
       - 5.97 ns
     * - ``tdi``, ``tms``
       - 10 ns
       - 9.97 ns
     * - ``tdo``, from the falling edge
       - 10 ns
       - 9.97 ns
     * - scan, in shift
       - 5 ns
       - 4.97 ns

  ``tdo`` changes on the falling edge of ``tck`` and is captured outside on
  the next falling edge, so its output delay is written with ``-clock_fall``.
  The half period outside and the half period inside then make up the whole
  cycle.

Hold at the memory inputs
  The memories have 6 x 138 + 8 x 142 = 1,964 inputs (address, enables, data
  and, on the count memories, the write mask). Each needs the model's
  50 ps of hold at all corners plus 8 ps of uncertainty, about 58 ps. The
  early memory clock gives about 50 ps at SS and 29 to 35 ps at FF (run
  006), so the data path must supply about 8 ps at SS and 23 to 29 ps at FF
  beyond the launching register. The hold buffers (HB1xp67 to HB4xp67) stay
  barred until hold repair, because repair used them as ordinary buffers
  when they were free (run 005). Repair after the tree and at global route
  times shift beside func at SS and FF. Most hold buffers sit on scan paths,
  where a flop's output feeds the next scan input, and the routed layout
  has 1,044 of them (runs 007 and 008). Hold into the memories alone has not
  been counted apart.

IR drop
  The limit is 3% of 0.63 V = 18.9 mV per rail, at 1.25 times the peak power
  of the sustained workload (all lanes hitting, both walkers busy). The
  workload draws 87.6 mW at TT, 74.8 mW of it in the memories (run 008).

  * With straps only under the bump columns, rails run 50 um or more to a
    strap and alone drop about 21 mV. The drop along a rail fed from both
    ends grows with the square of the span, so at a 10 um strap pitch it is
    at least 25 times smaller, under 1 mV, and most of the 18.9 mV is left
    for the mesh and the vias.
  * Each supply's bumps stand 50 x 1.41 = 71 um apart. The core spans 4 or 5
    columns and 2 or 3 rows of the array depending on where a copy sits, so
    8 to 15 bump sites and 4 to 8 bumps per net. The drop must therefore be
    analysed at the alignments with the fewest and farthest bumps per net,
    with both polarities of the checkerboard, and the straps sized for the
    worst of them.
  * In a hierarchy the drop limit is divided between the levels, because
    their drops add. The engine is one flat level, so the whole 3% is this
    block's, unless chip integration allots it less.

  The first whole sign-off failed the ir check at 82.1% on VDD and 55.8% on
  VSS, with the bumps of one alignment as sources, both at the count
  memories of the west count column (run 008). A trial fed along every VDD
  strap read 7.7% at the row ends beside that column, so the grid itself
  loses too much there, and the 0.4 um M8 straps add the rest. The grid was
  reworked twice (runs 009 and 011): M8 runs across the memories, thin M8
  straps lie between rails, narrow M9 pairs cover the memories and memory
  stacks carry cut arrays. The sign-off then reads 5.60% and 5.82% (run 012),
  still over the limit, so the drop stays open.

Scan chains
  The routed layout has 7,455 scan flops and 12 lockup latches in 16 chains
  (run 007), 465 or 466 flops a chain, and 2% of that is about 9 flops. We
  cut the placed flops into chains whose counts differ by at most one, far
  inside the limit, and check the lengths after each stitch. At 100 MHz one
  load takes about 4.7 us.

BIST length
  March C- makes 10 operations on each word. The 256-word memories set the
  length at 10 x 256 = 2,560 cycles, plus a few cycles of broadcast pipeline
  and compare, well under the target of 4,000. The 64-word memories see the
  same sequence and skip the operations whose address is 64 or more.

Measured
--------

Synthesis, layout and sign-off figures are in runs/, one record a run, with
the summary in runs/runs.csv.

RTL freeze
----------

The RTL is frozen at commit 6e0e27e, the last change to rtl/ and sim/. The
bench passes all twelve runs and covers more than 90% of the lines and
branches, and CI runs coverage with the mutants from then on. A later change
to the RTL needs a reason from a report, a review or a failing test, named
in its commit and its run record.

Four changes came after freeze, the first three in run 016 and the last in run 020:

* Clock gates on every memory port clock, for the memories' share of the
  workload power in the sign-off of run 012 (review rows M1 to M3).
* ``rd_ready`` falls with the run bit even within a read, as the interface
  specification has it. The bench's ring run failed when given the overflow
  or saturate case, whose long reads were still on the port when the run bit
  was cleared.
* A walked count side is released to the next read as its result leaves,
  and the count banks hold that read's updates until the side's clear is
  done. The bench's walks run measured 52 cycles a read against 50 on
  150-base reads whose five paths lie in one count bank (review row M4).
* The lanes' compare registers and delay line, the table banks' output
  words and the extractor's k-mers load only behind their valid bits, for
  release 1.1's power recovery. In the first gated build (run 018) these
  registers loaded in every cycle and drew 3.2 mW of the workload's power
  (review rows E1 to E3).

Release 1.2 leaves ``rtl/`` as release 1.1 froze it. Its one change, the
clock gates' test enable on ``scan_en`` alone (review row G1), is the patch
``eco/capture_test_enable.patch``, which make applies to a copy for the
synthesis and equivalence checks of the metal-only ECO.

Release 1.3 folds that change into ``rtl/kmc_engine.sv`` and carries no
patch, because the speed grade is built from RTL. It is the only change to
the RTL since release 1.1.
