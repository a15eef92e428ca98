rel15: release-bar run of release 1.5
=====================================

rel15 is ``signoff run signoff/spf_former.toml --release --out build/signoff/release`` in the clone of s10 (commit ``42f45f4``), on the layout of s10, with HOME empty. It took 37 minutes and 14.5 GB.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 383 s
   PASS  drc          3 of 3 items passed, 2179 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=1.5046e+06 wire_length_um=6.9352e+06 power_mw=267.45 setup_slack_ns=0.14308
   hold_slack_ns=0.064538
   SIGNOFF PASS spf_former: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that s10 wrote into ``runs/signoff.csv``. The views were made from the same layout alongside this run, with the recipes of the Makefile run one by one, and ``accept views: PASS``: the LEF is 3,300 x 1,728 um with 371 signal pins, setup and hold at the link inputs equal the routed block's flat timing, and clock to output agrees within 0.117 ns (``sp_data[0]``). The mean ``clk`` arrival of the slow view is 2.887 ns (3.252 ns on s9).

CI's ``.ci/run`` passed in a clean clone of ``a884e2d`` (the flow of ``42f45f4`` with records only after it) with HOME empty, in 14 minutes, and the equivalence job gave ``EQUIVALENT`` in 31 s.

The project's own checks are those of s10. The trunk check fails with 241 exceptions and global routing leaves 9,788 tracks of overflow, so release 1.5 is not signed off.
