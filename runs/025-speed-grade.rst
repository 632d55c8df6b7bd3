025 The 1.1 GHz speed grade: timing, grid and pins
=================================================

Release 1.3 closes the engine with ``clk`` at 909 ps. We folded release
1.2's capture change into the RTL (every clock gate's test enable is
``scan_en``), set the clock of func, capture and bist to 909 ps in the
constraints and in design.json, and built the layout from synthesis at eight
threads. The crossing and reset bounds became one core period (909 ps) and
the scan ports outside shift half of it (454 ps). The read and result ports
keep their absolute 400 ps and 450 ps.

Failing paths at 909 ps
-----------------------

The flow now lists the setup endpoints within 50 ps by unit and path class
at placement (``classes_place.txt``) and on both sides of the repair after
the tree (``classes_cts_before.txt``, ``classes_cts_after.txt``), from
``flow/timing_classes.tcl``. Synthesis maps for the clock it is given, so
the netlist at 909 ps is already faster than release 1.2's. The worst
classes of the final layout, with the drop-in pins (slow corner, 5% OCV,
30 ps uncertainty, scan flops and clock gates, test controls freed as in
repair):

.. code-block:: text

   placement, ideal clocks: 230 setup endpoints under 50 ps
   unit                       class                     endpoints  worst_ps
   u_probe_path.u_probe_xbar  register to register             74     -10.2
   u_count_path.g_bank[*]     register to register             53       6.4
   u_probe_path.g_lane[*]     register to register             99       8.2

   after the tree, before repair: 622 setup endpoints under 50 ps
   u_count_path.u_result      input port to gate enable         1     -70.4
   u_probe_path.u_probe_xbar  register to register            345     -39.5
   u_count_path.g_bank[*]     register to register             91     -21.3
   u_probe_path.g_lane[*]     register to register            143     -20.8

   after the tree and repair: 185 setup endpoints under 50 ps
   u_probe_path.g_lane[*]     register to register             32      29.6
   u_probe_path.u_probe_xbar  register to register            104      30.0

The three register classes are one path: a count bank's coalescing buffer
compares an entry key (``ent_key``), which decides whether the bank takes a
hit, and that reaches the lanes' hit queues and the probe crossbar's queue
credits in the same cycle. The result class is ``res_ready`` into the result
queue's clock gate enable, a port input with 429 ps inside. Both were on
the list of known risks (the count read-modify-write and the gate enables).
Repair after the tree closed every class by sizing, buffering and threshold
swaps: the SLVT share of the placed cells is 14.9%, against 9.5% in
release 1.2 and the cap of 32%. No class needed a pipeline stage, a change
of the RTL or a move of a macro, so the architecture is unchanged and no
review of a change was needed.

The sign-off's slack check on the first layout at 909 ps (``--only
slack,electrical``, grid and pins of release 1.2) read setup +34.5 ps and
hold +12.1 ps in every mode and corner.

Drop at 1.25 times the peak
---------------------------

``make ir-check-peak`` now runs on the release's own build: the cells at
their power over the workload's peak window at 909 ps (64.94 mW in all),
the walkers' cells scaled by 100/52, since the walk slots climb in 52% of
the window's cycles (FIGURE ``peak_walk_share``), and the memories at 1.1
times their specified 1.5 and 0.6 mW. On the first layout it failed at 6 of
10 cases:

.. code-block:: text

   signoff          VDD       20.07     3.19  FILLER_505_3692 (201.5820, 138.5100)  FAIL
   mirror           VDD       23.48     3.73  clkbuf_3_0_0_clk (4.7520, 56.9700)  FAIL
   worst_swapped    VDD       22.93     3.64  FILLER_505_3692 (201.5820, 138.5100)  FAIL

Two places were worst. At the west edge the first VDD strap of M9 stood at
10.8 um, so the rails of the westmost 8.6 um reached VDD only through a
stack up to 8 um away, and a level-3 clock buffer sits there. At the north
end of the channel east of P0, walker 0's memory clock gate (an ICGx8)
draws about 46 uA at this load from a rail with one stack to its only VDD
strap.

We weighed the layers as in run 014: the grid commands ran again on the
first layout's routed placement without its signal wires, and the drop
script ran on the result with one group's resistance scaled (VDD, mV):

.. list-table::
   :header-rows: 1

   * - trial grid on the first placement
     - signoff
     - mirror
     - worst_swapped
   * - as built (reproduces the flow)
     - 20.07
     - 23.48
     - 22.93
   * - stacks of two cuts from pdngen (only V8 got two)
     - 19.75
     - 23.44
     - 22.64
   * - resistance of M8 halved
     - 16.51
     - 14.86
     - not run
   * - M8 in every rail gap over the cells
     - 19.13
     - 19.91
     - 21.39
   * - that, and V1 to V7 halved
     - 14.80
     - 16.97
     - 16.94
   * - that, with second stacks, their pads and M9 pairs from the west edge
     - 13.42
     - 13.42
     - 15.65

So the grid got three changes (``flow/pdn.tcl``): M8 straps in the two rail
gaps in six that were empty, wherever no memory lies under them, each with
the core grid's via to every M9 strap of its net; a second stack 0.45 um
east of every rail stack, with copies of its pads and a cut to M9 whose pad
stays inside the strap; and the M9 pairs starting as far west as they fit,
which adds a pair at 3.3 and 5.7 um. The bumps stay on the 50 um array.

The second stacks first routed with 124,434 violations (minimum area and
step on M3 to M8): pdngen adds pads for the minimum area around its stacks,
and the copies had none. With the pads copied, 468 minimum-area faults on
M2 were left where a copy stood beyond the end of a rail at a memory; such
copies are now left out (13,306 of 13,774 stacks get one). The routed
layout then had no router violation and 3 tracks of global overflow. On
that layout (pins still placed by the pin placer) the peak check passed
every case, at most 16.76 mV (2.66%).

Pins
----

The drop-in configuration (``signoff/kmc_engine_dropin.toml``, ``[frozen]``
start at release 1.2's DEF rebuilt from its commit) failed on that layout:

.. code-block:: text

   fail pins: 274 changes: rd_bases[0] (was M4 0.0 69.12 0.084 69.144, is M4 0.0 29.088 0.084 29.112), ...
   fail pin_order: 251 changes: clk (was bottom edge after scan_out[8], is bottom edge after scan_in[8]), ...

The pin placer had placed the pins again from the new cell positions. The
floorplan now places all 331 signal pins from ``flow/pins_release_1.2.txt``,
generated from release 1.2's DEF by ``flow/pin_list.py`` (``make
pin-list``). With the pins fixed the placement changed, and the placed
timing above is that of this layout. The flow's own timing after the ECO
stage: setup +32.4 ps, hold +13.4 ps, 1,276 hold buffers.

Not checked here
----------------

The grid trials ran on one placement and without signal wires. The second
stacks take a track more on M3 to M7 under each strap; the overflow stayed
at 3 tracks, but we did not measure its cost in wire length. The figures of
the release come from run 026.
