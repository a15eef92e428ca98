e12 to e15 and s19: the bridge's reset gate, and the clock skew
===============================================================

s18 missed recovery by 0.059 ns from ``presetn`` to ``u_bridge.u_ack_sync.stage1``, and the late-only ageing check missed func setup by 0.040 ns on the same path. One pin read 0.785 ns of slew, and the clock-tree check read 0.686 ns of skew at the slow corner. e12 to e15 ran the ECO of the working tree on copies of t85's finished layout (the build folder of e10), with ``SPF_ECO_ROUND`` 1 to 4 and the late-only round in each mode, at 7 threads. s19 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit ``30c4012`` with an empty build folder and HOME, the whole sign-off run of the layout that main carries.

Cause of the ``presetn`` miss
-----------------------------

Synthesis builds the bridge's pclk-half reset (``test_mode`` selects ``presetn``, func mode the ``clk_running`` synchronizer) as one a222oi gate with a consensus term, ``presetn`` and ``clk_running``. Case analysis on ``test_mode`` does not block that term, so timing sees a path from ``presetn`` through the gate. Its function in func mode does not depend on ``presetn``, and the interface specification's reset behaviour is unchanged. The placer had set the gate at (818, 963) um among the clk half's logic in the middle band, and its three flops sit beside the APB pins at x = 71 to 150 um. On s18 the path ran from the pin through 10 buffers to the gate and back through 25 more:

.. code-block:: text

   presetn (in)                                0.145
   _071076_/Y (sky130_fd_sc_hd__a222oi_1)      3.115
   u_bridge.u_ack_sync.stage1/RESET_B          9.952    required 9.892    slack -0.059

Fix (commit ``bf56f87``). In its first round the ECO finds the gate from the synchronizer's reset pin by query, moves it to the centre of the bridge flops that it alone resets, feeds its ``presetn`` inputs from the port's input buffer, and takes out the buffers of the branch to those flops (12 on t85). The repairs then buffer the new nets. The gate's other loads, logic in the middle band, keep their branch.

The same commit mends the capture delay pass. On s18 it gave the group of the u ingress's position flops a second delay cell for ``ended_tag[3]``, whose setup the first cell had already met (+0.186 to +0.384 ns), and that group became the latest sink. The pass now skips an endpoint that already meets setup, and keeps a delayed group within 0.45 ns of the earliest sink instead of 0.55 ns.

e12: the ECO of ``bf56f87``
---------------------------

The first round moved the gate to (121.6, 1415.3) um and took out 12 buffers, and the router ended each round with 0 violations. The second round put 4 delay cells ahead of late captures, against 6 on e10. ``signoff run --only slack,electrical`` on e12 found no failing item in either group, and each group failed only on a pending row under which nothing failed:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 341 s
           fail pending/slew/*/ss_100C_1v60_agedone: nothing fails under the pending row ...
   FAIL  slack        48 of 49 items passed, 343 s
           fail pending/recovery/func/ss_100C_1v60_aged-0.059: nothing fails under the pending row ...
   figures: period_ns=9.523 setup_slack_ns=0.17789 hold_slack_ns=0.092607

Those two rows had no space between key and text, so sign-off read each as a key of its own. Both are gone, with the late-only row. On sign-off's extraction of e12 the late-only check read func setup +0.137 ns (``x_data`` to ``u_ingress_x.newest_tag[1]``), hold and removal +0.323 ns, and in shift mode +3.947 and +0.359 ns. ``presetn`` now reaches the APB slave's ``prdata[28]`` with +0.689 ns at sign-off, through the moved gate.

The clock-tree check at the slow corner still failed on skew:

.. code-block:: text

   slow func clk: insertion delay 3.808 ns (limit 4.5), skew 0.654 ns (limit 0.6),
     from gen_lane[3].u_lane.track[11][5] to u_arbiter.used_x[3]

The latest sinks are some 40 leaf groups of the arbiter in the east strip under three taps already at clkinv_16, each leaf a clkbuf_4 that adds 0.44 ns. The earliest are groups in the lanes (3.154 to 3.25 ns) whose delay cells the legalizer had put 53 to 161 um from their leaves, and which the ECO took out again (20 to 25 a round).

e13: displaced delay cells kept up to 120 um away
-------------------------------------------------

With the limit raised from 50 to 120 um, the first round kept all but one displaced cell. After its routes one group read 3.928 ns, 0.13 ns past the latest sink of the first round, and the second round added 1,413 delay cells to follow it. The router needed 58 passes to end that round clean, and the run was stopped. The limit stayed at 50 um.

e14 and e15: delay cells placed in the nearest gap
--------------------------------------------------

e14 put each new delay cell into the nearest free gap within 40 um of rows and 50 um of its leaf before legalization, and where none was found it tried the next smaller size of the leaf cell itself. The first round placed 593 delay cells and took none out. The gaps lay a median 8.5 um and up to 154 um from their leaves, so the lanes had no room nearer for the cells that had been displaced before. After the second round's routes the group behind a capture delay cell (``clk_leaf_1049``, a clkbuf_2 for the free map's ``alloc_entry[2]``) read 3.975 ns, and the third round added 1,957 delay cells to follow it. The run was stopped.

e15 took the balance's reference from the latest group without a delay cell, timed each delay cell again in its gap, and let a capture delay cell into a gap within 10 um only. The rounds stayed stable (68 and 13 delay cells in the second and third rounds), and every lane group but one stood at 3.34 ns or later. The last one, a lane 2 table read register (``gen_lane[2].u_lane.u_table.rdata0[18]``), stayed at 3.211 ns, since the paths that it launches leave no setup slack for a delay cell:

.. code-block:: text

   slow func clk: insertion delay 3.811 ns (limit 4.5), skew 0.601 ns (limit 0.6),
     from gen_lane[2].u_lane.u_table.rdata0[18] to u_arbiter.used_x[3]

The free map's capture found no gap within 10 um, and setup ended at -0.192 ns at ``u_arbiter.u_free_map.alloc_entry[1]``, with one data pin at 0.77 ns of slew on the flow's extraction. Neither change was kept. The latest groups, some 40 leaves of the arbiter in the east strip at 3.76 to 3.81 ns under taps already at their largest size, would have to come earlier as well, which needs a change to the tree itself.

s19: the whole sign-off run of ``30c4012``
------------------------------------------

s19 took 96 minutes. Detailed placement, the route and the finished layout equal t85's byte for byte, and the final DEF equals e12's. Sign-off gave ``SIGNOFF PASS`` with 28 checks passed. ``lock`` was not applicable, since a clean clone outside the project's folder has no locked copy to compare, and the lock was compared by content in the project's checkout.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 627 s
   PASS  slack        48 of 48 items passed, 637 s
   PASS  clocks       16 of 16 items passed, 1024 s
   PASS  ir           2 of 2 items passed, 1233 s
   PASS  lvs          11 of 11 items passed, 1816 s
   PASS  drc          3 of 3 items passed, 2926 s
   figures: ... power_mw=273.28 period_ns=9.523 setup_slack_ns=0.17789 hold_slack_ns=0.092607 ...
   SIGNOFF PASS spf_former: 28 passed

The project's checks in the same run:

.. code-block:: text

   clock tree   slow: FAIL skew 0.654 ns (insertion 3.808 ns, worst slew 0.363 ns); typical: PASS 142 ps; fast: PASS
   trunk        FAIL 1132 trunk nets, 691 exceptions
   aged timing  func setup 0.137 ns, hold and removal 0.323 ns; shift setup 3.947 ns, hold and removal 0.359 ns
   scan         8 passed, 0 failed (the copy with a bypassed flop fails 1 chain)
   reset        RESET XCHECK PASS, 776 clock edges checked, 0 unknown outputs
   bench-sim    12 runs, 0 failed

``make signoff`` therefore ended with an error, on the clock-tree and trunk checks. The bench gained a case of idle beats with the positions cleared after s19 (it kills a mutant of ``idle_seen`` that had survived). ``signoff run --only bench,coverage,mutants,gatesim`` on s19's layout with that bench (commit ``eacfb16``) passed all four groups, and the mutants check lists no survivor:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 85 s
   PASS  mutants      2 of 2 items passed, 303 s
   PASS  gatesim      24 of 24 items passed, 604 s


The views were built in s19's checkout with ``make views`` and checked with ``make accept-views``, each with the final DEF, GDS and netlist marked as up to date (``make -o``), since the checkout then held the later bench and documents:

.. code-block:: text

   accept views: LEF 3300.000 x 1728.000 um, GDS box 0.0 0.0 3300.0 1728.0, 371 signal pins, 2 supply nets
   accept views: mean clk arrival 2.807 ns, tolerance 0.190 ns
     setup          largest gap +0.000 ns at x_data[30] (view -1.006, layout -1.006)
     budget_setup   worst slack +0.852 ns at v_data[45]
     budget_output  worst slack +1.906 ns at sp_data[13]
     early_output   layout's early arc up to 0.278 ns below its late one, at u_ready
   accept views: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - s18
     - s19
   * - sign-off verdict
     - FAIL (slack, electrical)
     - PASS, 28 checks
   * - recovery from ``presetn`` at the aged corner
     - -0.059 ns
     - met (+0.689 ns to ``u_apb_slave.prdata[28]`` through the moved gate, in e12's run of the same DEF)
   * - setup at the aged corner
     - +0.096 ns
     - +0.178 ns
   * - hold at ff
     - +0.097 ns
     - +0.093 ns
   * - worst data slew at ss
     - 0.785 ns
     - 0.610 ns
   * - late-only func setup
     - -0.040 ns
     - +0.137 ns
   * - skew at the slow corner
     - 0.686 ns
     - 0.654 ns
   * - trunk exceptions
     - 1,127 on 1,584
     - 691 on 1,132
   * - IR drop, VDD and VSS
     - 1.86% and 1.68%
     - 1.85% and 1.67%
   * - power at the workload
     - 275.8 mW
     - 273.3 mW

CI's checks (``.ci/run`` in a clean clone of ``c2962b2`` with HOME empty) passed in 1,472 s: the model tests, sign-off's design, bench, coverage and mutants groups, the layout through detailed routing, the floorplan check, the early run on the placed design (4 groups), the route check (5 passed) and equivalence (``EQUIVALENT`` in 43 s).
