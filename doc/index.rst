kmc_engine
==========

The engine is a metagenomic k-mer classifier, hardened once as a flat block
in ASAP7 at 1.0 GHz and placed sixteen times on the chip.

* `kmc_engine interface <interface.rst>`_ specifies the ports, registers,
  frames, results and resets.
* `kmc_engine units <units.rst>`_ fixes the signals between the unit groups.
* `kmc_engine plan <plan.rst>`_ is the design, with its floorplan, clocking
  and budgets.
* `kmc_engine design review <design_review.rst>`_ lists the faults found in
  the plan and the runs that cover them.
* `kmc_engine integration notes <integration.rst>`_ are for the chip team.
* `kmc_engine test descriptions <test.rst>`_ give the TAP, memory self-test
  and scan for the chip's test team.
