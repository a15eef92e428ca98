s15: the whole sign-off run of the ECO with its fourth round
============================================================

s15 is ``make signoff SIGNOFF_ARGS=--record LAYOUT_THREADS=7 SYNTH_THREADS=7`` in a clean clone of commit ``ad1b3b6``, with ``build/`` linked to an empty folder and HOME empty. It took from 20:09 to 21:59. The layout and the ECO took 29 minutes, sign-off's checks 65 minutes, the longest of them ``drc`` (3,812 s, beside other runs), and the project's checks the last 16 minutes. Its netlist and finished layout equal s13's and s14's, and its final DEF equals that of e5 (``runs/s14.rst``). The ECO's fourth round ran for the two pins that the third left over their limit, put one buffer on that net and routed four nets again.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3812 s
   SIGNOFF PASS spf_former: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the aged corner read +0.071 ns (``x_valid`` to the x link's ready register), func hold +0.084 ns at ff, func removal +0.364 ns at the slow corner, and removal in shift mode +0.278, +0.121 and +0.081 ns at the slow, typical and fast corners. The worst data slew was 0.621 ns, at lane 0's table address. The register clock pins read at most 141.5 ps at typical, and sign-off's skew figure is 0.503 ns. The static IR drop read 29.4 mV (1.84%) on VDD and 26.6 mV (1.66%) on VSS, both at the store's south-east corner, and power 270.8 mW. ``--record`` wrote s15's figures into ``runs/signoff.csv``.

The project's own checks after it:

.. code-block:: text

   clock tree   slow func and shift: PASS (insertion 3.751 ns, skew 0.517 ns, worst slew 0.369 ns)
                typical func and shift: PASS (145 ps at the register clock pins); fast: PASS
   trunk        FAIL 857 trunk nets, 508 exceptions
   aged timing  func setup worst slack 0.008 ns, hold and removal 0.300 ns (late-only ageing)
                shift setup worst slack 5.663 ns, hold and removal 0.180 ns (late-only ageing)
   scan         8 passed, 0 failed, SCAN PASS
   reset        RESET XCHECK PASS
   bench        12 runs, 0 failed

``make signoff`` therefore ended with an error, from the trunk check.

Against s13 and s11
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - s11 (release 1.6)
     - s13
     - s15
   * - sign-off verdict
     - PASS, 29 checks
     - FAIL, 27 passed
     - PASS, 29 checks
   * - setup at the aged corner
     - +0.201 ns
     - +0.048 ns
     - +0.071 ns
   * - worst hold or removal
     - +0.075 ns
     - -0.140 ns (shift-mode removal)
     - +0.081 ns (shift-mode removal at ff)
   * - late-only ageing, func setup / hold
     - +0.184 ns / not checked
     - -0.044 / +0.301 ns
     - +0.008 / +0.300 ns
   * - late-only ageing, shift hold and removal
     - not checked
     - -0.216 ns
     - +0.180 ns
   * - clock skew / insertion / tree slew, slow
     - 0.461 / 3.773 / 0.358 ns
     - 0.656 / 3.875 / 0.356 ns
     - 0.517 / 3.751 / 0.369 ns
   * - register clock pins, typical, sign-off
     - 146 ps (flow)
     - 151.74 ps
     - 141.53 ps
   * - ECO delay cells
     - 81
     - 1,013 (round 1)
     - 399 (round 1)
   * - trunk exceptions
     - 90 on 555 nets
     - 1,232 on 1,471 nets
     - 508 on 857 nets
   * - global-route overflow
     - 11,625
     - 9,543
     - 9,543
   * - IR drop VDD / VSS
     - 1.79% / 2.44%
     - 1.85% / 1.67%
     - 1.84% / 1.66%

Open
----

The trunk check and the overflow stay in ``signoff/pending``. The delay cells still add 395 trunk nets, of which 71 carry 176 of the exceptions. On 44 of those the router drew the short net from the delay cell to the leaf cell beside it with wires on met1 or met2 (trunk check of e4, whose final DEF differs from s15's by one data buffer). The late-only setup margin in func mode is 8 ps, on the x link's input to its ready register, whose path starts with the hold buffer that the repair put between the pin and its input buffer (0.265 ns on s13). No release-bar run was made on s15.
