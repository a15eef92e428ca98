s6: whole sign-off of the flow with the trunk held
==================================================

s6 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``bddf017``, with ``build/`` linked to an empty folder and eight router threads. That flow held the clock trunk as special nets through the signal route (``runs/r36.rst``), and its layout equals r36. It took 93 minutes.

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 558 s
           fail slew/func/ss_100C_1v60_aged: 8 pins over; worst load_slew45325/A 1.814 ns (at most 0.75), load_slew45324/X 1.795 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60_aged: 1 pins over; worst load_slew45324/X 231.9 fF (at most 198.7)
           fail slew/func/tt_025C_1v80: 2 pins over; worst load_slew45325/A 1.03 ns (at most 0.75), load_slew45324/X 1.011 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 572 s
   PASS  lvs          11 of 11 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 3291 s
   figures: ... cell_area_um2=1.498e+06 wire_length_um=6.9132e+06 power_mw=264.78 setup_slack_ns=0.24099 hold_slack_ns=0.087869
   SIGNOFF FAIL spf_former (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The shift mode gives the same six failures as the func mode. Every other check passed, DRC and LVS among them, so the trunk's hold through the signal route left no short or spacing fault.

.. list-table::
   :header-rows: 1

   * - Project check
     - s5 (r35)
     - s6 (r36)
   * - clock tree, every corner and mode
     - pass: 4.390 / 0.493 / 0.393 ns at slow
     - pass: 4.488 / 0.537 / 0.397 ns at slow, 101 ps at typical
   * - trunk layers
     - FAIL, 981 exceptions on 1,393 nets
     - FAIL, 753 exceptions on 1,393 nets
   * - late-only ageing setup
     - +0.241 ns
     - +0.118 ns
   * - scan shift on the routed netlist
     - 8 chains pass
     - 8 chains pass
   * - reset from unknown state, bench
     - pass, 12 runs
     - pass, 12 runs
   * - sign-off setup / hold
     - +0.366 / +0.087 ns
     - +0.241 / +0.088 ns

The failing net is one of the ECO's second round in the west margin, which the router took from x 162 um to the die's edge and back on met3 and met4, round the held trunk. The flow went back to release 1.2's route and ECO after this run (``runs/r36.rst``). ``--record`` wrote the figures of s6 into the clone's ``runs/signoff.csv``, which was not kept: the repository's copy stays that of s5, the layout of release 1.2.
