s11: whole sign-off of release 1.6
==================================

s11 is ``make signoff SIGNOFF_ARGS=--record LAYOUT_THREADS=7`` in a clean clone of commit ``9ec0a3b``, with ``build/`` linked to an empty folder and HOME empty. Its layout equals t58 (``runs/t53.rst``): the final DEF is the same file byte for byte. It took 53 minutes, from 22:22 to 23:15. Two earlier starts of the same run, on ``b8d7331`` and ``23ef9c6``, were stopped during the layout, for the change of t58 and for the ECO's row check after t59.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 355 s
   PASS  slack        48 of 48 items passed, 368 s
   PASS  clocks       16 of 16 items passed, 659 s
   PASS  ir           2 of 2 items passed, 815 s
   PASS  lvs          11 of 11 items passed, 1397 s
   PASS  drc          3 of 3 items passed, 2254 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   cell_area_um2=1.5072e+06 wire_length_um=6.9269e+06 power_mw=268.27 setup_slack_ns=0.20138
   hold_slack_ns=0.075473
   SIGNOFF PASS spf_former: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static IR drop is 1.79% on VDD and 2.44% on VSS, as on s10. ``make signoff`` exits with an error because the project's trunk check fails.

.. list-table::
   :header-rows: 1

   * - Check
     - s10 (release 1.5)
     - s11 (release 1.6)
   * - sign-off setup and hold
     - +0.143 / +0.065 ns
     - +0.201 / +0.075 ns
   * - clock tree, every corner and mode
     - pass: 3.856 / 0.463 / 0.386 ns at slow, 150 ps at typical; ``pclk`` 1.445 / 0.132 / 0.283 ns
     - pass: 3.773 / 0.461 / 0.358 ns at slow, 146 ps at typical; ``pclk`` 1.448 / 0.146 / 0.280 ns
   * - trunk layers
     - FAIL, 241 exceptions on 620 nets (88 taper, 83 wire, 66 via, 4 patch)
     - FAIL, 90 exceptions on 555 nets (46 taper, 24 wire, 16 via, 4 patch)
   * - late-only ageing setup
     - +0.077 ns
     - +0.184 ns
   * - scan shift on the routed netlist after the ECO
     - 8 chains pass
     - 8 chains pass, and the bypass case fails one chain as it should
   * - reset from unknown state, and the bench on RTL
     - pass
     - pass (776 clock edges, 0 unknown outputs; 12 bench runs), and the bad case fails as it should
   * - global-route overflow
     - 9,788 tracks
     - 11,625 tracks (met1 3,755, met2 5,335, met3 1,955, met4 580)

``--record`` wrote the figures of s11 into ``runs/signoff.csv``, which the repository keeps. Against s10 the tree slew meets the tree's aim of 0.36 ns, the trunk exceptions fell from 241 to 90, and the setup, hold and ageing margins rose. The global route is t52's, with 1,837 tracks more overflow than s10's, most of it on met2 in the band west of x = 2,000 um (``runs/t53.rst``). Detailed routing is clean.
