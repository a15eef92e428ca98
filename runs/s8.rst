s8: whole sign-off of the tree placed by script
===============================================

s8 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``f42387a``, with ``build/`` linked to an empty folder, HOME empty and seven layout threads. Its layout gives the same trunk and clock figures as t37 (``runs/t25.rst``), which was built from release 1.3's placed database with five threads. It took 80 minutes.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 445 s
           fail slew/func/ss_100C_1v60_aged: 1 pins over; worst gen_lane[0].u_lane.origin3[0][10]$_DFF_P_/SCD 0.7517 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60_aged: 1 pins over; worst gen_lane[0].u_lane.origin3[0][10]$_DFF_P_/SCD 0.7517 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 462 s
   PASS  clocks       16 of 16 items passed, 902 s
   PASS  ir           2 of 2 items passed, 1099 s
   PASS  lvs          11 of 11 items passed, 1914 s
   PASS  drc          3 of 3 items passed, 3469 s
   figures: ... cell_area_um2=1.5037e+06 wire_length_um=6.9117e+06 power_mw=267.42 setup_slack_ns=0.26387
   hold_slack_ns=0.095673
   SIGNOFF FAIL spf_former (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The failing pin ends a 440 um scan net from an inv_4 in the south channel. Sign-off's extraction put 0.172 pF on it, the flow's 0.148 pF, and the flow's timer read 0.649 ns there, so no repair saw it. The ECO's later rounds now keep 15% of the data limit in hand (t40, commit ``db7cff4``), which passed ``electrical`` with 19 of 19 items on this layout. The static IR drop is 1.78% on VDD and 2.44% on VSS, as on s7.

.. list-table::
   :header-rows: 1

   * - Project check
     - s7 (r37s, release 1.3)
     - s8
   * - clock tree, every corner and mode
     - pass: 4.457 / 0.529 / 0.396 ns at slow, 100 ps at typical
     - pass: 4.275 / 0.454 / 0.394 ns at slow, 147 ps at typical; ``pclk`` 1.436 / 0.131 / 0.292 ns
   * - trunk layers
     - FAIL, 852 exceptions on 1,392 nets
     - FAIL, 204 exceptions on 602 nets (127 taper, 44 wire, 31 via, 2 patch)
   * - late-only ageing setup
     - +0.176 ns
     - +0.137 ns
   * - scan shift on the routed netlist after the ECO
     - 8 chains pass
     - 8 chains pass, 26,432 of 26,432 scan flops on the chains
   * - reset from unknown state, and the bench on RTL
     - pass
     - pass, and the bad case fails as it should
   * - global-route overflow
     - 6,250 tracks
     - 9,669 tracks

``--record`` wrote the figures of s8 into the clone's ``runs/signoff.csv``, which was not kept, since the layout was not a release.
