rel13: the release-bar run of release 1.3
=========================================

Release 1.3 is commit ``9616be3``. Its whole sign-off run is s7 (``runs/s7.rst``): ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of that commit with ``build/`` linked to an empty folder, layout r37s. rel13 is ``signoff run signoff/spf_former.toml --release --out build/signoff/release`` on the same layout in the same clone, started after s7 with nothing rebuilt. It took 50 minutes and 14.0 GB.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 474 s
   PASS  slack        48 of 48 items passed, 497 s
   PASS  clocks       16 of 16 items passed, 928 s
   PASS  lvs          11 of 11 items passed, 1941 s
   PASS  drc          3 of 3 items passed, 2984 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   core_area_um2=5.3218e+06 cell_area_um2=1.4973e+06 wire_length_um=6.8762e+06 power_mw=264.7
   period_ns=9.523 setup_slack_ns=0.30078 hold_slack_ns=0.086226 timed_endpoints=1.2973e+05
   SIGNOFF PASS spf_former: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check that sign-off makes passes under the release bars, the record of figures against the ``runs/signoff.csv`` that s7 wrote among them, and the figures equal those of s7. ``make views`` ran beside it in the same clone, and its rule for the merged GDS streamed ``final.gds`` again from the unchanged ``final.def`` one minute after rel13 had started, before any check that reads the GDS. The project's own checks of s7 stand for the same layout: the clock-tree check, the late-only ageing setup, scan shift, the reset check and the bench pass, and the trunk check fails with 852 exceptions on 1,392 trunk nets. Global routing left 6,250 tracks of overflow (r37s). Release 1.3 is therefore not signed off, and the two misses stand in ``signoff/pending``.

``make views`` and ``make accept-views`` passed on this layout: mean ``clk`` arrival 3.388 ns at the slow corner, worst link budget slack +1.318 ns in (``sp_ready``) and +2.007 ns out (``sp_data[44]``), and clock to output within 0.118 ns of flat timing.
