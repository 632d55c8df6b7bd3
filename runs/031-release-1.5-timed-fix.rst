Run 031: sign-off of release 1.5 with the timed simulation's fix
================================================================

Run 030 failed only in ``make timed-sim``, where the first stages of two
synchronizers fired setup checks on their D input and the simulator's
unknown failed the test port runs (runs/030). The fix (f17459b, a32a3a5)
leaves the D checks of the ten synchronizer first stages out of both
corners' SDF. It changes a check's scripts and no design file.

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a checkout of
a32a3a5 with run 030's build. Every stage's inputs had the same content, so
no layout stage ran again, and the routed DEF kept run 030's sum. The
sign-off ran whole, then every own check.

.. code-block:: text

   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS kmc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The recorded figures equal run 030's, and ``runs/signoff.csv`` was written
with the same content. The mutant check left the same seven survivors (8,
11, 13 and 23 over all modules, 91, 94 and 96 in control logic).

.. list-table::
   :header-rows: 1

   * - timed run
     - run 030
     - run 031
   * - test port at SS
     - fail, 130 checks after 1 ns, testbench failed
     - pass, no check after 1 ns
   * - test port at FF
     - fail, 2 checks after 1 ns
     - pass, no check after 1 ns
   * - shift and capture at SS and FF
     - pass
     - pass
   * - capture at 700 ps, self-test at 600 ps
     - fail, as they must
     - fail, as they must

Every own check passed, each with its failing cases, and ``make signoff``
ended with exit 0:

* ``check-layout`` 61 of 61, and the copies turned and in release 1.4's
  outline failed.
* Equivalence of the placed and routed netlists (exit 0, the changed copies
  exit 1), the four-state reset check and the scan shift.
* ``capture-check``: all 7,462 registers agree. ``stuck-enables``: 695 of
  704, the same nine missed.
* ``ir-check`` 2.54% and ``ir-check-peak`` 2.76% at worst, ``release-1.4-check`` (the sum, the
  changed copy failing) and ``pin-order`` (frozen 2 of 2).
* ``memory-gates`` 23 of 23 agree, and the copy with two gates swapped
  disagreed twice.
* ``timed-sim``: 7 runs passed and the 2 short runs failed. The renamed
  instance, the missing SDF and the run over its time failed as they must.
* ``bench-gates`` 12 of 12, ``mbist-proofs`` and ``mutant-proofs``.

What went unchecked
-------------------

The build was not made again from an empty folder at a32a3a5, since run 030
had just done that at 860dd4a and no layout input changed. The release run
was not repeated. The timed simulation still runs the clocks at fixed
phases only.
