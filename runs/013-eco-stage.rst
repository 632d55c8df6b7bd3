013 ECO stage on the routed layout
==================================

The flow now ends with an ECO stage. Detailed routing (``flow/detail_route.tcl``)
routes, fills and writes ``route.odb``, ``route.def`` and the extraction
``route.spef``. ``make eco`` (``flow/eco.tcl``) reads the routed database and
reads the extraction for every scene, which is both corners of the functional
and the shift mode. It then runs the last electrical, setup and hold repairs
with the margins of timing repair (``SETUP_MARGIN``, ``HOLD_MARGIN``, the hold
buffers freed for hold repair alone). New and resized cells are legalized with
every other cell locked. The wires of each net whose pins changed or moved are
destroyed within an incremental global route, and only those nets are routed
in detail. Fill then goes back in. The stage writes ``final.def``,
``final.v``, ``eco.odb``, the routed chain file, ``eco.spef`` with the extracted
timing, and ``eco_changes.txt``, a record of what changed with the slack and
limit violations of each scene before and after. The GDS, the pictures, the
hand-off views (now read from ``eco.odb``) and the sign-off read its outputs.

Each repair runs only where some scene misses its margin or a limit. Without
that gate the hold repair also pads ends that meet the margin narrowly, and a
first trial on the current layout added 268 hold buffers at a hold slack of
+10.3 ps against a margin of 10 ps. We also found that a scene without
parasitics is timed without wires: with the extraction read for the slow and
fast scenes only, hold in the shift scenes read -14.3 ps against +10.3 ps. The
stage therefore reads the file for each scene by name.

The ECO section of ``flow/config.mk`` holds one setting, the most a new or
resized cell may move in legalization (20 um). The margins and that setting
count among the stage's inputs, so a margin given on the make command line
runs the stage again.

Runs
----

The new section changed ``flow/config.mk``, which every stage reads, so the
whole flow ran again with ``make eco THREADS=4`` (four minutes). Synthesis,
floorplan, placement, the tree and the routed DEF came out byte for byte as in
the previous build of the same commit. The ECO found nothing to repair and kept
the layout as routed. ``final.def`` equals ``route.def``, and ``final.v`` and
the routed chain file equal those of the previous final stage.

.. code-block:: text

   repairs run                none
   no changes, the routed layout was kept

   scene       state    setup_ps   hold_ps   slew  capacitance  fanout
   slow        before       30.1      27.3      0            0       0
   slow        after        30.1      27.3      0            0       0
   fast        before      287.5      10.3      0            0       0
   fast        after       287.5      10.3      0            0       0

To give it work, a copy of the build was run with larger margins
(``make gds THREADS=4 SETUP_MARGIN=40 HOLD_MARGIN=20``). The stage took 41 s,
of which the detailed route of the changed nets took 3.6 s. The incremental
global route ended 7 tracks over on 7 gcell edges, and the detailed route
closed with no violation.

.. code-block:: text

   repairs run                setup, hold
   cells added                  2264
     HB1xp67_ASAP7_75t_R        2264
   cells resized                  17
   cells moved                     1
   cells removed                   0
   nets rerouted                4566
   detailed route                3.6 s, 0 violations left

   scene       state    setup_ps   hold_ps   slew  capacitance  fanout
   slow        before       30.1      27.3      0            0       0
   slow        after        39.5      49.5      0            0       0
   fast        before      287.5      10.3      0            0       0
   fast        after       277.3      21.9      0            0       0

Both layouts were then checked with ``signoff run signoff/kmc_engine.toml
--only routing,slack,electrical -j 4``, each with an output folder of its own
(about ten minutes each). On the repaired layout:

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 570 s
   PASS  slack        84 of 84 items passed, 570 s
   PASS  routing      6 of 6 items passed, 631 s
   figures: wire_length_um=3.5823e+05 period_ns=1 setup_slack_ns=0.053744 hold_slack_ns=0.020918

.. list-table::
   :header-rows: 1

   * - figure
     - routed layout, no change by the ECO
     - ECO at 40 ps setup and 20 ps hold margin
   * - setup slack at SS, flow (ps)
     - 30.1
     - 39.5
   * - hold slack at FF, flow (ps)
     - 10.3
     - 21.9
   * - setup slack, sign-off (ps)
     - 47.1
     - 53.7
   * - hold slack, sign-off (ps)
     - 10.2
     - 20.9
   * - cells added, resized
     - 0, 0
     - 2,264 hold buffers, 17
   * - nets routed again, time
     - none
     - 4,566 in 3.6 s
   * - wire length (um)
     - 357,170
     - 358,230
   * - routing, slack, electrical
     - pass
     - pass

The flow's figures are the worst of its scenes on the stage's own extraction.
Sign-off reads every mode and corner on an extraction of its own.

Stopped routes
--------------

On a routed block the router can stop on a pin that it finds no way into, on a
net that the ECO did not touch. The stage then destroys every signal wire and
routes the whole block again on its guides. That case did not occur here, so
it was tried with a wrapper script, kept outside the repository, that stopped
the first route after one iteration. The second run routed all 50,230 nets in
10.2 s with no violation left, and read 38.3 ps of setup and 21.0 ps of hold
slack, against 39.5 and 21.9 ps after the incremental route.

A check that cannot run stops make. With ``route.spef`` moved away, make
stopped at the stage's input list, and the script refuses a missing or empty
database or extraction on its own. A routing violation left by the router, or
a violation report that the script cannot read, also fails the stage, after
the change record is written.

Not checked
-----------

- Setup on the repaired copy closed to 39.5 ps against the 40 ps margin in the
  flow's extraction (53.7 ps at sign-off).
- Only routing, slack and electrical were run on the repaired layout. DRC, LVS,
  equivalence, the netlist simulations and the scan shift on ``final.v`` were
  not. The chain trace of the stage found the 16 chains with all 7,459 flops.
- The antenna check runs at detailed routing only. The kit has no antenna
  rules, so it was not repeated after the ECO route.
- A margin given on the command line must be given to every later make call of
  that build. ``make gds`` without it ran the stage again at the margins of
  ``flow/config.mk``.
