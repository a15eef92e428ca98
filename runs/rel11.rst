rel11: release run of release 1.1
=================================

The release run is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``3b97829``, with ``build/`` linked to an empty folder. It derived the aged corner, synthesized, laid out through the two ECO rounds and the GDS, ran the whole sign-off with the record of figures, and then the project's own checks, in 46 minutes (eight router threads). Its final DEF is the layout r34f (``runs/r34.rst``): the ECO log gives the same 73 delay cells, the same move and the same timing at each step.

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 303 s
         fail slew/func/ss_100C_1v60_aged: 2 pins over; worst antbuf43734/A 0.7686 ns (at most 0.75), input73/X 0.764 ns (at most 0.75)
         fail slew/shift/ss_100C_1v60_aged: 2 pins over; worst antbuf43734/A 0.7686 ns (at most 0.75), input73/X 0.764 ns (at most 0.75)
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   cell_area_um2=1.4967e+06 wire_length_um=6.9119e+06 power_mw=264.57 setup_slack_ns=0.37218
   hold_slack_ns=0.086974
   SIGNOFF FAIL spf_former (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The two pins are the ends of one net: the ``scan_in[6]`` input buffer ``input73``, which the hold repair made a clkdlybuf4s25_2 delay cell, drives 457 um up the west edge to the antenna buffer ``antbuf43734``. The flow's own final timing reads 0.718 ns there. The other three pins that failed in the candidate run rel11a (``runs/r34.rst``) pass here. The net is now listed in ``signoff/pending`` with its cause and the three attempts on the margin's data slews.

The project's own checks in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, slow, typical and fast corners, func and shift
     - pass: ``clk`` insertion 4.390 ns, skew 0.493 ns with the SRAM clock pins, worst tree slew 0.393 ns at slow; 101 ps at register clock pins at typical; ``pclk`` 0.942 ns, 0.013 ns and 0.259 ns; the bad case fails as it should
   * - trunk layers
     - FAIL: 977 exceptions on 1,393 trunk nets
   * - late-only ageing setup
     - pass, +0.248 ns
   * - scan shift on the routed netlist after the ECO
     - pass, 8 chains, all 26,432 scan flops (3,762 to 3,763 in the ``clk`` chains, 93 in the ``pclk`` chain)
   * - reset from unknown state
     - pass
   * - bench
     - 12 runs, 0 failed

``make signoff`` therefore ended with status 2. Static IR drop is 28.5 mV (1.78%) on VDD at ``u_store.u_sram_hi`` and 39.0 mV (2.44%) on VSS at ``u_queue_x.u_sram_a``, as on release 1.0. The floorplan check on the same build gives 56.2% starting utilization and 74.5% in the middle band.

``make views`` then rebuilt every view from the release layout (mean ``clk`` arrival 3.372, 1.751 and 1.158 ns at the slow, typical and fast corners), and ``make accept-views`` passed:

.. code-block:: text

   accept views: LEF 3300.000 x 1728.000 um, GDS box 0.0 0.0 3300.0 1728.0, 371 signal pins, 2 supply nets
     budget_setup   worst slack +1.324 ns at sp_ready
     output         largest gap +0.118 ns at u_ready (view 5.061, layout 4.943)
     budget_output  worst slack +2.029 ns at sp_data[44]
   accept views: PASS

``signoff run signoff/spf_former.toml --release`` followed on the same layout, in 33 minutes. The record of figures that the first run wrote now compares, and the one failing check is the same:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 294 s
         fail slew/func/ss_100C_1v60_aged: 2 pins over; worst antbuf43734/A 0.7686 ns (at most 0.75), input73/X 0.764 ns (at most 0.75)
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL spf_former (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

Under the release bars an open item fails as well, so the release run cannot pass while ``signoff/pending`` lists the net. Release 1.1 is not signed off.

CI's checks (``.ci/run``) passed once in a clean clone of commit ``21ad9a6``, the documents' commit after the release, with HOME empty, in 7 minutes 43 seconds, ending with the equivalence check's ``Verdict: EQUIVALENT (exit 0)``.

The candidate run rel11a
------------------------

A first release run, rel11a, built commit ``012aece`` (layout r34e) the same way. Sign-off failed ``electrical`` on five data pins up to 0.923 ns, and its own clock-tree check failed on two tree pins at 0.401 ns. Both led to the ECO changes of r34f, and rel11a was not taken as the release.
