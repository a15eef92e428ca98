rel16: release-bar run of release 1.6
=====================================

rel16 is ``signoff run signoff/spf_former.toml --release --out build/signoff/release`` in the clone of s11 (commit ``9ec0a3b``), on the layout of s11, with HOME empty. It started once ``make signoff`` had ended and took 48 minutes, with the views and CI's run on the machine at the same time.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 373 s
   PASS  drc          3 of 3 items passed, 2841 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=1.5072e+06 wire_length_um=6.9269e+06 power_mw=268.27 setup_slack_ns=0.20138
   hold_slack_ns=0.075473
   SIGNOFF PASS spf_former: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that s11 wrote into ``runs/signoff.csv``. The views were made from the same layout alongside this run, with the recipes of the Makefile run one by one, and ``accept views: PASS``: the LEF is 3,300 x 1,728 um with 371 signal pins, setup and hold at the link inputs equal the routed block's flat timing, and clock to output agrees within 0.118 ns (``sp_data[41]``). The mean ``clk`` arrival of the slow view is 2.813 ns (2.887 ns on s10). Each corner's view was written in a session of its own.

CI's ``.ci/run`` passed in a clean clone of ``691522b`` (the flow of ``9ec0a3b`` with records and documents after it) with HOME empty, in 18 minutes, and the equivalence job gave ``EQUIVALENT`` in 47 s. It passed again in a clean clone of ``7d0ba66``, whose flow carries the review's fixes after the release (``f959e4b``), in 11 minutes, with ``EQUIVALENT`` in 30 s.

The project's own checks are those of s11. The trunk check fails with 90 exceptions and global routing leaves 11,625 tracks of overflow, so release 1.6 is not signed off.
