s14: the whole sign-off run of the ECO with the latest taps and the late-only round in both modes
=================================================================================================

s14 is ``make signoff SIGNOFF_ARGS=--record LAYOUT_THREADS=7 SYNTH_THREADS=7`` in a clean clone of commit ``ec2a794``, with ``build/`` linked to an empty folder and HOME empty. It took from 18:55 to 20:38. The layout and the ECO took 33 minutes, sign-off's checks 60 minutes, the longest of them ``drc`` (3,291 s), and the project's checks the last 10 minutes. Its netlist, detailed placement and finished layout equal s13's byte for byte, and its final DEF equals that of e4 (``runs/e1.rst``).

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 529 s
         fail slew/func/ss_100C_1v60_aged: 2 pins over; worst load_slew46150/A 0.7673 ns (at most 0.75), rebuffer27895/Y 0.7651 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60_aged: 2 pins over; worst load_slew46150/A 0.7673 ns (at most 0.75), rebuffer27895/Y 0.7651 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 547 s
   PASS  clocks       16 of 16 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1309 s
   SIGNOFF FAIL spf_former (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup at the aged corner read +0.071 ns (``x_valid`` to the x link's ready register), func hold +0.084 ns at ff, and removal in shift mode +0.278, +0.121 and +0.081 ns at the slow, typical and fast corners. The register clock pins read at most 141.5 ps at typical, and sign-off's skew figure is 0.503 ns. The static IR drop read 29.4 mV (1.84%) on VDD and 26.6 mV (1.66%) on VSS, both at the store's south-east corner, and power 270.8 mW. ``--record`` wrote s14's figures into its clone's ``runs/signoff.csv``, which s15's replace in the repository.

The project's own checks after it:

.. code-block:: text

   clock tree   slow func and shift: PASS (insertion 3.751 ns, skew 0.517 ns)
                typical func and shift: PASS (145 ps at the register clock pins); fast: PASS
   trunk        FAIL 857 trunk nets, 508 exceptions
   aged timing  func setup worst slack 0.008 ns, hold and removal 0.300 ns (late-only ageing)
                shift setup worst slack 5.663 ns, hold and removal 0.180 ns (late-only ageing)
   scan         8 chains, 0 wrong, SCAN PASS
   reset        RESET XCHECK PASS
   bench        12 runs, 0 failed

Cause and fix
-------------

The slew miss is one net, from the inverter ``rebuffer27895`` to the buffer ``load_slew46150``, which the flow's own extraction put at 0.80 ns once the ECO's third round had routed its own changes. That round had begun with no slew or load over its limit, and nothing after it repaired slews. The ECO therefore has a fourth round (commit ``0f0d358``) that runs only for slews and loads that the third round left over their limits, and mends them without setup repair or sizing. On e5, s14's layout with that round, it put one buffer on the net and routed four nets again, with no router violation, and sign-off's ``electrical``, ``slack`` and ``clocks`` groups passed, setup at +0.071 ns. The whole run of that commit is s15 (``runs/s15.rst``).
