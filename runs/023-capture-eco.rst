Run 023: capture ECO of release 1.1
===================================

Release 1.2 makes every clock gate follow its enable in scan capture (review
row G1) by a metal-only change of release 1.1's routed database. This run
built the change and tried each of its checks on the working build, before
the whole sign-off of run 024.

Start
-----

``make`` rebuilt release 1.1 from the frozen RTL, constraints and flow at 8
threads. Its routed DEF (``build/kmc_engine/final.def``, 1,666,713 lines) is
equal line for line to the DEF of a second build from a clean checkout of
a174edd, the commit of run 022. Run 022 kept no copy or checksum of its own
DEF, so that build stands in for it, together with its figures: the flow's
last slack (+32.0 ps setup, +12.9 ps hold) and a whole sign-off of the
rebuilt layout, which ran before the bench changed and ended ``SIGNOFF PASS
kmc_engine: 29 passed`` with 35.25 mW, +44.8 ps setup, +12.1 ps hold and
2.07% drop, as in run 022. The DEF's checksum is now
``eco/release_1.1.sha256``, and ``make release-check`` compares it before
the ECO starts (a copy with its design name changed must fail, and does).

The edit
--------

``flow/capture_eco.tcl`` reads release 1.1's final database and finds the
test enable by query: the one load of ``scan_mode`` is its input buffer
``input3918``, whose one load is the OR cell ``_4459_``, whose other input
is ``net2163``, traced through buffers and inverter pairs back to the
``scan_en`` port. The script checks that the OR's output reaches the SE pin
of all 374 clock gates and nothing else, moves the buffer's input from
``scan_mode`` to ``net2163``, and routes the two changed nets again.

.. code-block:: text

   capture eco: input3918/A moved from scan_mode to net2163, the input of _4459_ beside it, so 374 clock gate test enables follow scan_en
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

The DEF's components, pins and special nets are unchanged. Two nets differ:
``scan_mode`` lost its wiring from the pin to the buffer (M1 to M5), and
``net2163`` gained a branch of about 4 um to the buffer and is now wired on
M1 to M4 (VIA12, VIA23, VIA34), where before it used one M5 segment. The
stage takes about a minute.

The new path from ``scan_en`` to the gates' test enables is timed in shift,
where it was a constant before. Its worst hold slack in the flow's timing is
+304.4 ps on ``clk`` gates and +461.7 ps on ``ring_clk`` gates, because the
path leaves the ``scan_en`` tree after the hold buffers that serve the scan
flops.

Trial sign-off
--------------

``signoff run signoff/kmc_engine_eco.toml --only logic,timing,layout`` passed
19 checks and failed frozen:

.. code-block:: text

   fail layer/M1: 2 changes: net2163 (VIA12 new at 116.127 5.553), scan_mode (VIA12 gone from 116.343 2.241)
   ...
   fail layer/V4: 2 changes: net2163 (VIA45 gone from 117.084 6.156), scan_mode (VIA45 gone from 116.46 0.06)

The configuration listed the layers that the edit uses, and the check holds
the listed layers unchanged. The list now names M6 to M9 and V5 to V8, which
the edit leaves alone. The other seven frozen items passed with no change,
and the figures were ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` 0 and ``nets_rerouted`` 2. equiv and rtl passed with
only ``scan_en`` held, and structure passed with ``scan_mode`` listed as an
unread input.

.. list-table:: Worst slack (ps), release 1.1 against the ECO, sign-off timing
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold FF
   * - func
     - +44.8 / +44.8
     - +31.8 / +31.8
     - +12.1 / +12.1
   * - shift
     - +761.6 / +761.6
     - +31.8 / +31.8
     - +12.1 / +12.1
   * - capture
     - +44.8 / +44.8
     - +31.8 / +31.8
     - +12.1 / +12.1
   * - bist
     - +44.8 / +44.8
     - +31.8 / +31.8
     - +12.8 / +12.8

Capture now times the gate enables and the paths from the BIST select to the
memory gates (review row C3), and none of them is the worst path.

Own checks
----------

* ``make equivalence-eco``: the ECO's routed netlist is equivalent to the
  patched RTL with only ``scan_en`` held at 0. Release 1.1's routed netlist
  is not (``Found difference for PO:
  u_probe_path.g_bank[0].u_bank.u_sram.u_macro.clk``), as required.
* ``make xcheck-final`` (four states, routed netlist), ``make
  scan-shift-final`` on the ECO and ``make check-constraints-eco`` passed.
* ``make capture-check``: 16 loads a clock. On the ECO every one of the
  7,462 registers unloads the same after a capture pulse as after a pulse in
  operation (26,905 bits changed by the ``clk`` pulses, 425 by the
  ``ring_clk`` pulses, in both). On release 1.1 the capture pulses change
  54,893 and 1,937 bits, so the unloads differ.
* ``make stuck-enables``: 64 loads a clock, 704 faults on 352 register
  gates. The ECO's patterns find 651 (642 of 690 on ``clk`` gates, 9 of 14
  on ``ring_clk`` gates), release 1.1's none. Of the 53 missed, 44 have their
  enable at 0 in every capture, 5 at 1, and 4 (walker gates) change no
  register when their enable changes.
* ``make views views-check VIEWS_BUILD=build/kmc_engine_eco`` passed.

Peak load
---------

The workload run now marks a peak window (100,930 to 108,201 ns) with four
hitting probes in at least 89% of its cycles. The sign-off's power check on
``signoff/kmc_engine_eco_peak.toml`` gives 59.64 mW over it (39.57 mW of
memories by their Liberty view, 20.08 mW of cells), against 35.25 mW in the
steady window. ``make ir-check-peak`` loads the cells at 1.25 times that and
the memories at 1.25 times their specified power, 42.34 mW in all:

.. list-table:: Drop at 1.25 times the peak (% of 0.63 V)
   :header-rows: 1

   * - alignment
     - VDD
     - VSS
   * - signoff
     - 1.96
     - 1.79
   * - worst
     - 2.44
     - 2.36
   * - mirror
     - 2.80
     - 2.06
   * - worst_swapped
     - 2.36
     - 2.28
   * - mirror_swapped
     - 2.33
     - 2.75

Every alignment stays under 3%, so the grid needs no strengthening. The worst
point is a clock leaf buffer below the table banks, 0.3 points above the same
alignment at the workload's load (2.49% in run 022).

Not run
-------

No SDF simulation of the shift, capture and unload sequence and no two-pulse
capture were run, so capture timing rests on static timing. No pattern
generator ran, so fault coverage of release 1.1 and 1.2 was not compared
(review row C4).
