Run 037: release 1.7 with the count columns clear of the straps
===============================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran from a clean checkout
of 756064f in a build folder of its own, from 02:14. It differs from run
036 in the floorplan, which keeps the count columns and P1 where no M9
strap crosses the signal pin end of their memories' supply pins (strap
pitch 10.40 um from 0.054 um), the sign-off's feed points written again
from the new straps, and the bench check that catches mutant 24.

The sign-off's sign-off command ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1789 s
   PASS  ir           2 of 2 items passed, 1842 s
   FAIL  electrical   24 of 25 items passed, 727 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: res_ready
   SIGNOFF FAIL kmc_engine (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop now reads 2.04% on VDD (14.3 mV at count memory CA1, against
21.9 mV in run 036) and 1.97% on VSS. Setup was +36.9 ps, hold +12.2 ps and
the workload power 38.06 mW.

The new failure is a port without its own buffer. Placement's timing repair
had put ``rebuffer3986`` on ``res_ready``, so the clock tree stage's
``buffer_ports`` found the port buffered, and its setup repair then hung
three pins of the result unit's pop logic (``u_count_path.u_result._1832_``)
on the port's net beside that buffer:

.. code-block:: text

   place.def  res_ready ( PIN res_ready ) ( rebuffer3986 A )
   cts.def    res_ready ( PIN res_ready ) ( rebuffer3986 A ) ( u_count_path.u_result._1832_ A3 ) ( ... A2 ) ( ... A1 )

Run 036 had met the rule by chance. The clock tree stage now marks every
port's net but the clocks' as not to be touched once the tree is built
(a620d96). On the development build no port's net then has a load other
than its buffer, the route is clean, and the ECO stage reads setup
+34.9 ps and hold +12.5 ps. The whole run was repeated as run 038, and this
run was stopped once its own checks had started.
