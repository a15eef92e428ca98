s7: whole sign-off of the flow with the trunk held outside the west zone
========================================================================

s7 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``9616be3``, with ``build/`` linked to an empty folder, HOME empty and eight router threads. Its final DEF equals that of r37s byte for byte (``runs/r37.rst``). It took 81 minutes and 14.1 GB.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 409 s
   PASS  slack        48 of 48 items passed, 428 s
   PASS  clocks       16 of 16 items passed, 820 s
   PASS  ir           2 of 2 items passed, 964 s
   PASS  lvs          11 of 11 items passed, 1766 s
   PASS  drc          3 of 3 items passed, 3413 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   cell_area_um2=1.4973e+06 wire_length_um=6.8762e+06 power_mw=264.7 setup_slack_ns=0.30078
   hold_slack_ns=0.086226
   SIGNOFF PASS spf_former: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The static IR drop is 1.78% on VDD (at the store's high SRAM) and 2.44% on VSS (at the x queue's first SRAM).

.. list-table::
   :header-rows: 1

   * - Project check
     - s5 (r35, release 1.2)
     - s7 (r37s)
   * - clock tree, every corner and mode
     - pass: 4.390 / 0.493 / 0.393 ns at slow, 101 ps at typical
     - pass: 4.457 / 0.529 / 0.396 ns at slow, 100 ps at typical; ``pclk`` 0.944 / 0.014 / 0.260 ns
   * - trunk layers
     - FAIL, 981 exceptions on 1,393 nets
     - FAIL, 852 exceptions on 1,392 nets (457 taper, 218 wire, 165 via, 12 patch)
   * - late-only ageing setup
     - +0.241 ns
     - +0.176 ns
   * - scan shift on the routed netlist after the ECO
     - 8 chains pass
     - 8 chains pass, 26,432 of 26,432 scan flops on the chains
   * - reset from unknown state, bench
     - pass, 12 runs
     - pass, 12 runs
   * - sign-off setup / hold
     - +0.366 / +0.087 ns
     - +0.301 / +0.086 ns

``make signoff`` ended with status 2 on the trunk check alone. Sign-off itself passes, so the design is not signed off only because the trunk check fails, and the global-route overflow target (0) is missed, with 6,250 tracks as on s5. Both stand in ``signoff/pending``. ``--record`` wrote the figures of s7 into ``runs/signoff.csv``.

The clock tree has less margin than on s5: the worst tree slew at the slow corner is 0.396 ns against 0.40, at the input of an east branch buffer, and the insertion delay 4.457 ns against 4.5. CI's checks (``.ci/run``) passed in a clean clone of ``9616be3`` with HOME empty, in 15 minutes 14 seconds, with the equivalence check's verdict ``EQUIVALENT``.
