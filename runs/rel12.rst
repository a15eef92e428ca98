rel12: the release-bar run of release 1.2
=========================================

Release 1.2 is commit ``9c34856``. Its whole sign-off run is s5 (``runs/s5.rst``): ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of that commit with ``build/`` linked to an empty folder, layout r35. rel12 is ``signoff run signoff/spf_former.toml --release`` on the same layout in the same clone, started after s5 with nothing rebuilt. It took 54 minutes and 14.6 GB.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 617 s
   PASS  slack        48 of 48 items passed, 629 s
   PASS  clocks       16 of 16 items passed, 1123 s
   PASS  lvs          11 of 11 items passed, 1997 s
   PASS  drc          3 of 3 items passed, 3195 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   core_area_um2=5.3218e+06 cell_area_um2=1.4967e+06 wire_length_um=6.9118e+06 power_mw=264.57
   period_ns=9.523 setup_slack_ns=0.36556 hold_slack_ns=0.086974 timed_endpoints=1.2972e+05
   SIGNOFF PASS spf_former: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check that sign-off makes passes under the release bars, the record of figures against ``runs/signoff.csv`` among them. The figures equal those of s5 except the wire length, which differs in the last digit. The project's own checks of s5 stand for the same layout: the clock-tree check, the late-only ageing setup, scan shift, the reset check and the bench pass, and the trunk check fails with 981 exceptions on 1,393 trunk nets. Global routing left 6,250 tracks of overflow (r35). Release 1.2 is therefore not signed off, and the two misses stand in ``signoff/pending``.

``make views`` and ``make accept-views`` ran on this layout after s5 and passed (``runs/s5.rst``).
