s5: whole sign-off of the flow after release 1.1
================================================

s5 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``9c34856``, with ``build/`` linked to an empty folder, eight router threads. Its layout r35 is release 1.1's layout r34f with one more buffer from the ECO's second round, after the ``scan_in[6]`` input buffer (``runs/r34.rst``, e6). ``make views`` and ``make accept-views`` ran on the same build.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 289 s
   PASS  lvs          11 of 11 items passed, 1500 s
   PASS  drc          3 of 3 items passed, 2800 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   cell_area_um2=1.4967e+06 wire_length_um=6.9118e+06 power_mw=264.57 setup_slack_ns=0.36556
   hold_slack_ns=0.086974
   SIGNOFF PASS spf_former: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks in ``make signoff``, which ended with status 2 after 62 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, slow, typical and fast corners, func and shift
     - pass: ``clk`` insertion 4.390 ns, skew 0.493 ns, worst tree slew 0.393 ns at slow; 101 ps at register clock pins at typical; ``pclk`` 0.942 ns, 0.013 ns and 0.259 ns
   * - trunk layers
     - FAIL: 981 exceptions on 1,393 trunk nets (977 on r34f, whose routes the ECO changed here and there)
   * - late-only ageing setup
     - pass, +0.241 ns
   * - scan shift on the routed netlist after the ECO
     - pass, 8 chains
   * - reset from unknown state
     - pass
   * - bench
     - 12 runs, 0 failed

Sign-off itself passes, so the design is not signed off only because the project's trunk check fails, and the global-route overflow target (0) is missed. Both stand in ``signoff/pending``. CI's checks (``.ci/run``) passed in a clean clone of ``9c34856`` with HOME empty, in 8 minutes 42 seconds (``Verdict: EQUIVALENT (exit 0)``).

The views give the same figures as those of rel11 (mean ``clk`` arrival 3.372 ns at the slow corner, worst link budget slack +1.324 ns in and +2.029 ns out), and ``make accept-views`` passed. ``signoff run --release`` was not run on s5, and no release was cut from it.
