Run 036: first sign-off of release 1.7 from a clean checkout
===========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of 2bf0cdf in a build folder of its own, from 00:31 to 02:10 (5,938 s). It
was the first layout of release 1.7: release 1.6's minimum score in the
RTL, the three repairs (a pending self-test takes the rest of an open read,
the test port's falling-edge update, the walk side drained first) and a new
run of release 1.5's flow. Release 1.4 was rebuilt beside the sign-off.

Synthesis and the layout stages took 10 minutes and routed with no
violation. The sign-off ended:

.. code-block:: text

   PASS  slack        84 of 84 items passed, 451 s
   PASS  coverage     3 of 3 items passed, 861 s
   PASS  bench        17 of 17 items passed, 1283 s
   FAIL  ir           1 of 2 items passed, 1890 s
           fail drop/VDD: 3.1221 % (at most 3), 21.9 mV at u_count_path.g_bank[1].u_bank.g_side[0].u_table.u_macro (126.554, 82.896)
   FAIL  mutants      1 of 2 items passed, 1978 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 1984 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL kmc_engine (not signed off): 26 passed; failed: mutants, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup was +42.9 ps, hold +12.3 ps, 39.35 mW at 909 ps, 43,507 placed
cells, lines 99.2% and branches 98.2% covered. Every own check passed with
its failing cases failing, but ``make ir-check-peak``, whose worst case (the
worst alignment with the nets swapped) read 19.99 mV (3.17%) on VDD at a
fill cell in the south-west band, at (14.42, 8.37) um.

Drop at the count column CA
---------------------------

The count memories drew exactly release 1.6's power in the window (the
RTL's accesses in the window were counted on both RTLs and are equal, for
example 1,477 reads and 918 writes on bank 1 side 0), and the sign-off's
feed points were unchanged. Yet every memory of column CA (side 0) read a
larger VDD drop than in release 1.5, while column CB read the same:

.. list-table::
   :header-rows: 1

   * - memory
     - power (mW)
     - VDD drop, release 1.5 (mV)
     - VDD drop, run 036 (mV)
   * - bank 0 side 0 (CA0)
     - 1.44
     - 8.9
     - 14.4
   * - bank 1 side 0 (CA1)
     - 1.99
     - 14.2
     - 21.9
   * - bank 1 side 1 (CB1)
     - 2.03
     - 13.9
     - 13.9

The release 1.5 figures come from ``signoff run --only power,ir`` on release
1.5 rebuilt at 20e5cfb. The repaired count banks add logic to the channel
east of CA (1,214 um2 against 1,202), so the floorplan widened it by three
sites and column CA moved 0.162 um west, to x = 122.374 um. A VDD strap
(x = 129.228 to 130.768 um) then crossed the east end of the CA memories'
M4 supply pins (130.638 um), which is their signal pin edge, and pdngen
ripped up five stacks of that strap on every CA memory. Each CA memory then
drew most of its current through its other VDD strap.

The floorplan now keeps the count columns and P1 where no M9 strap crosses
that end of their supply pins (756064f). Three other rules were tried on
the development build first:

* both ends of every column's supply pins clear: the search chose a pitch of
  10.40 um and moved every column, and the route left 211 violations (208
  M9 minimum-area cuts east of CA and three M4 spacings at T3 and P1);
* the count columns alone, at the signal pin end: one M4 spacing at P1's
  top VSS pin, where a strap crossed P1's signal pin end;
* every column at the signal pin end: the search reached a pitch whose
  pairs the grid refuses (9.76 um), and with those left out, a pitch of
  10.56 um that pdngen could not repair in one channel (PDN-0179).

With the count columns and P1 the pitch is 10.40 um from 0.054 um, the
route is clean, and ``signoff run --only power,ir`` on that layout read
2.04% on VDD (14.3 mV at CA1) and 1.97% on VSS, 38.06 mW.

Mutant 24
---------

The draw held mutant 24: the run bit stuck at 1 in
``read_finish = run || (bist_hold && !bist_select)``, which keeps the port
open within a read after the run bit is cleared. No run cleared the run bit
within a read and then offered a beat. The bench's bist_run_clear test now
offers the open read's second beat from 6 ``clk`` cycles after the write
that clears the run bit, and fails if it is taken before MBIST_START
(3bf156f). With the mutant built in, that entry fails ("beat 2 of the open
read taken 53 cycles after the write that cleared the run bit"), and the
unchanged RTL passes all twelve entries. The other survivors are those of
releases 1.5 and 1.6: 8, 96 and 91 (proved equal), 11, 13 and 23 (clock
gates, caught by ``make bench-gates``) and 94 (within the specification).

Not checked
-----------

The drop of the south-west band at the peak was not analysed further in
this run; run 037 repeats ``make ir-check-peak`` on the new floorplan.
