s10: whole sign-off of release 1.5
==================================

s10 is ``make signoff SIGNOFF_ARGS=--record LAYOUT_THREADS=7`` in a clean clone of commit ``42f45f4``, with ``build/`` linked to an empty folder and HOME empty. Its layout equals t46 (``runs/t41.rst``): the final DEF is the same file byte for byte, and the tree stage's log differs only in run times. It took 50 minutes, from 19:15 to 20:05.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 284 s
   PASS  slack        48 of 48 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 578 s
   PASS  ir           2 of 2 items passed, 687 s
   PASS  lvs          11 of 11 items passed, 1251 s
   PASS  drc          3 of 3 items passed, 2080 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   cell_area_um2=1.5046e+06 wire_length_um=6.9352e+06 power_mw=267.45 setup_slack_ns=0.14308
   hold_slack_ns=0.064538
   SIGNOFF PASS spf_former: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static IR drop is 1.78% on VDD and 2.44% on VSS, as on s9. ``make signoff`` exits with an error because the project's trunk check fails.

.. list-table::
   :header-rows: 1

   * - Check
     - s9 (release 1.4)
     - s10 (release 1.5)
   * - sign-off setup and hold
     - +0.264 / +0.096 ns
     - +0.143 / +0.065 ns
   * - clock tree, every corner and mode
     - pass: 4.275 / 0.453 / 0.394 ns at slow, 147 ps at typical
     - pass: 3.856 / 0.463 / 0.386 ns at slow, 150 ps at typical; ``pclk`` 1.445 / 0.132 / 0.283 ns
   * - trunk layers
     - FAIL, 201 exceptions on 602 nets
     - FAIL, 241 exceptions on 620 nets (88 taper, 83 wire, 66 via, 4 patch)
   * - late-only ageing setup
     - +0.137 ns
     - +0.077 ns
   * - scan shift on the routed netlist after the ECO
     - 8 chains pass
     - 8 chains pass
   * - reset from unknown state, and the bench on RTL
     - pass
     - pass (12 runs), and the bad case fails as it should
   * - global-route overflow
     - 9,669 tracks
     - 9,788 tracks

``--record`` wrote the figures of s10 into ``runs/signoff.csv``, which the repository keeps. The margins fell against s9. The typical clock pins keep no margin, at one gate of eight flops that is already sdlclkp_4, and the setup and late-only ageing margins are about half of s9's.
