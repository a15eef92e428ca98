s9: whole sign-off of release 1.4
==================================

s9 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``db7cff4``, with ``build/`` linked to an empty folder, HOME empty and seven layout threads. Its layout gives the figures of t40 (``runs/t25.rst``). It took 73 minutes, from 15:04 to 16:17.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 589 s
   PASS  slack        48 of 48 items passed, 602 s
   PASS  clocks       16 of 16 items passed, 1048 s
   PASS  ir           2 of 2 items passed, 1172 s
   PASS  lvs          11 of 11 items passed, 1944 s
   PASS  drc          3 of 3 items passed, 3047 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   cell_area_um2=1.5038e+06 wire_length_um=6.9117e+06 power_mw=267.43 setup_slack_ns=0.26355
   hold_slack_ns=0.095675
   SIGNOFF PASS spf_former: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static IR drop is 1.78% on VDD and 2.44% on VSS, as on s7 and s8. ``make signoff`` exits with an error because the project's trunk check fails.

.. list-table::
   :header-rows: 1

   * - Project check
     - s7 (release 1.3)
     - s9 (release 1.4)
   * - clock tree, every corner and mode
     - pass: 4.457 / 0.529 / 0.396 ns at slow, 100 ps at typical
     - pass: 4.275 / 0.453 / 0.394 ns at slow, 147 ps at typical; ``pclk`` 1.436 / 0.131 / 0.292 ns
   * - trunk layers
     - FAIL, 852 exceptions on 1,392 nets
     - FAIL, 201 exceptions on 602 nets (124 taper, 44 wire, 31 via, 2 patch)
   * - late-only ageing setup
     - +0.176 ns
     - +0.137 ns
   * - scan shift on the routed netlist after the ECO
     - 8 chains pass
     - 8 chains pass, 26,432 of 26,432 scan flops on the chains
   * - reset from unknown state, and the bench on RTL
     - pass
     - pass (12 runs), and the bad case fails as it should
   * - global-route overflow
     - 6,250 tracks
     - 9,669 tracks

``--record`` wrote the figures of s9 into ``runs/signoff.csv``, which the repository keeps.

After the run, ``make views`` in the same clone ran the ``finish`` stage again and wrote the unrepaired layout over the final files, since make took the content hashes as newer than the stage's outputs. It was stopped, and ``make eco`` was run again from that finished layout with the same seven threads. Its three rounds logged the same repairs and figures line for line, its ``final.def`` equals the copy that sign-off had exported from s9's layout, and the trunk check again read 201 exceptions. The release-bar run and the views were made after that, and the views with the recipes of the Makefile run one by one.
