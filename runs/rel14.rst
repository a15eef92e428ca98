rel14: release-bar run of release 1.4
=====================================

rel14 is ``signoff run signoff/spf_former.toml --release --out build/signoff/release`` in the clone of s9 (commit ``db7cff4``), on the layout of s9, with HOME empty. It took 46 minutes and 14.1 GB.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 453 s
   PASS  drc          3 of 3 items passed, 2721 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=1.5038e+06 wire_length_um=6.9117e+06 power_mw=267.43 setup_slack_ns=0.26355
   hold_slack_ns=0.095675
   SIGNOFF PASS spf_former: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with those that s9 wrote into ``runs/signoff.csv``. The run started after the final files of s9 had been written again by ``make eco`` (``runs/s9.rst``), whose ``final.def`` equals the copy that s9's sign-off exported. The views were made from the same layout alongside this run, and ``accept views: PASS``: the LEF is 3,300 x 1,728 um with 371 signal pins, setup and hold at the link inputs equal the routed block's flat timing, and clock to output agrees within 0.117 ns (``sp_data[42]``).

The project's own checks are those of s9. The trunk check fails with 201 exceptions and global routing leaves 9,669 tracks of overflow, so release 1.4 is not signed off.
