Run 032: minimum score ECO, development rounds
=============================================

Release 1.6 adds the minimum score register (kmc_engine interface, section
Classification) as a functional ECO of release 1.5's routed database. This
record covers the rounds that built the ECO stage on the database of run
030, which the layout scripts of this checkout rebuilt with the same DEF sum
(d1096feb...). The patched RTL was synthesized with release 1.5's script,
and ``flow/eco_patch.py`` compared it with the routed netlist.

Finding the changed logic
-------------------------

* Synthesis groups registers under clock gates anew in each run: the ring
  node's gates 2 to 5 carry other registers in the new netlist. A first
  comparison of data pins read 3,546 changed endpoints, almost all of them
  gates and registers that the patch does not touch. Registers are now
  compared by next state, with the enables of the gates on their clock.
* A push into one result queue entry needs many registers to agree, so
  fair random values never set it. The entry registers then read
  unchanged, and nets that differ only in a push read equal. Registers
  behind the new ones are compared by their data, eight runs of values are
  drawn with each source leaning to 0 or 1, and a net set fewer than 24
  times either way is built, not taken by value.
* A search over every pin of the cells before the changed registers took
  36 minutes of CPU without ending, and was dropped.
* Pin moves that gave the new data on all sampled values still broke three
  queue registers at other seeds, and the sign-off's equivalence check
  found 32 registers that differ. A pin now moves only where the new net,
  with the new registers at their reset value of 0, equals the pin's
  present net, so the move takes an old signal's place. The patched netlist
  is then simulated with three more sets of values, and the routed netlist
  at seeds 11 and 12 agreed at every register.

Layout rounds
-------------

.. list-table::
   :header-rows: 1

   * - round
     - cells added, resized, moved, removed
     - setup, hold (ps, extracted)
     - what failed and what changed
   * - 1
     - none (placement failed)
     - none
     - Fill taken out in a box per cell left the anchored cells 1,097
       sites short. Each group of new cells now clears a square sized by
       its area.
   * - 2
     - 310, 12, 46, 33
     - -32.0, +12.7
     - ``res_valid`` took ``fill != 0`` from a net five cells deep, and the
       rebuilt queue selects lay on the ``res_ready`` path. Equal nets are
       now taken from the fewest cells from their source, and every new
       cell but the registers follows the cells it connects.
   * - 3
     - 226, 4, 8, 10
     - +26.8, +12.7
     - Repair moved clock and probe cells of release 1.5. Release 1.5's
       cells are now locked through every repair.
   * - 4
     - 311, 0, 0, 10
     - +26.7, +12.7
     - Sign-off: frozen placement (the removed cells were not listed),
       ``res_ready`` loaded without its buffer, 78.7 ps of clock slew at
       the new flops behind an ICGx1, and the equivalence failures above.
   * - 5
     - 353, 0, 0, 107
     - +12.1, +12.7
     - The correspondence rule rebuilds more cones (70 registers, 37 keep
       their data cell). Hold repair on placement estimates put 128 hold
       buffers on scan and data paths of release 1.5 that the ECO does not
       touch, and 460 cells changed against the goal of 440.
   * - 6
     - 224, 0, 0, 107
     - +11.9, +12.7
     - Hold is repaired only on the extracted routes, where no path missed
       the 10 ps margin, the new gate is an ICGx3, and input ports are
       taken through their buffers.

Round 6 passed the stage's own check, but the sign-off's equivalence check
still found the minimum score and read data registers wrong. Its
counterexamples set almost every register to 0, which no run of values had
come near. Half of the leaning runs now push every source the same way,
which showed read data bit 0 wrong in the script's own check, and a register
that the check finds wrong is rebuilt whole in a second attempt. The final
round adds 230 cells and removes 111 (96 of them in the result unit), with
setup +9.7 ps and hold +12.7 ps in the stage's own timing, and is the ECO of
release 1.6 (run 033).

Round 6 was built as follows. Its worst setup path
runs from ``res_ready`` to the result counter (+11.9 ps in the stage's own
timing), where release 1.5 had +34.7 ps at the sign-off. Its 331 changed
cells are 224 added (12 new registers and gate, 202 logic cells, 10
buffers) and 107 removed, with 43 pins of release 1.5's cells moved and 11
scan inputs moved for the chains. Fill is not counted: about 17,800 fill
cells were taken out where the new cells landed and put back in the gaps.

The new flops went into chain 15 (7, to 474 flops) and chain 14 (4, to 470),
against 466 on the shortest, and ``make eco-check-layout`` passed 61 of 61.

Incident
--------

The own checks were first run on the ECO with the build folder set to the
ECO's. Release 1.5's stage rules then applied to that folder, and make began
release 1.5's flow there from the ECO's netlist. It was stopped at the
detailed route, but it had written the ECO's chain file again, and a second
attempt restarted the ECO stage and deleted its DEF while a sign-off read
it. That sign-off was stopped and is not recorded. Release 1.5's stage rules
now stay out of make when the build folder is the ECO's (856d370).
