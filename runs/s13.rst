s13: the whole sign-off run of the lead-limit and table-port mends with the new power grid
==========================================================================================

s13 is ``make signoff SIGNOFF_ARGS=--record LAYOUT_THREADS=7 SYNTH_THREADS=7`` in a clean clone of commit ``8796643``, with ``build/`` linked to an empty folder and HOME empty. It took from 14:51 to 16:30. The layout and the ECO took 31 minutes, sign-off's checks about 58 minutes, the longest of them ``drc`` (3,246 s), and the project's checks the last 10 minutes. Its final DEF equals that of t74 (``runs/t65.rst``) byte for byte.

.. code-block:: text

   FAIL  slack        45 of 48 items passed, 586 s
         fail removal/shift/ss_100C_1v60_aged: -0.14011 ns (at least 0), presetn to u_pclk_reset_sync.u_sync.stage1$_DFF_PN0_/RESET_B; 3 of 3058 endpoints miss, by 0.4167 ns in all
         fail removal/shift/tt_025C_1v80: -0.079623 ns (at least 0), presetn to u_pclk_reset_sync.u_sync.q$_DFF_PN0_/RESET_B; 3 of 3058 endpoints miss, by 0.2369 ns in all
         fail removal/shift/ff_n40C_1v95: -0.052523 ns (at least 0), presetn to u_pclk_reset_sync.u_sync.q$_DFF_PN0_/RESET_B; 3 of 3058 endpoints miss, by 0.1544 ns in all
   FAIL  clocks       14 of 16 items passed, 1056 s
         fail slew/func/tt_025C_1v80: 151.74 ps (at most 150), u_pair_gen.pair_data[1][45]$_DFF_P_/CLK; 4 of 26449 pins over
   PASS  ir           2 of 2 items passed, 1289 s
   PASS  drc          3 of 3 items passed, 3246 s
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93467 ... power_mw=274.18 period_ns=9.523 setup_slack_ns=0.048053 hold_slack_ns=-0.14011
   SIGNOFF FAIL spf_former (not signed off): 27 passed; failed: slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

The other 25 checks passed, among them lock (with the block's IR share of 2.0%), bench (16 of 16), coverage, mutants, gatesim, equiv, rtl, crossings (8 of 8, with ``u_config_reset_sync`` in place), electrical, routing, antenna, lvs and the die-area goal. The static IR drop read 29.7 mV (1.85%) on VDD and 26.8 mV (1.67%) on VSS, both at the store's south-east corner, against 1.79% and 2.44% on s11. ``--record`` wrote s13's figures into ``runs/signoff.csv``.

The project's own checks after it:

.. code-block:: text

   clock tree   slow func and shift: FAIL clk: skew over 0.6 ns (insertion 3.875 ns, skew 0.656 ns, worst slew 0.356 ns)
                typical and fast, func and shift: PASS (148 ps at the register clock pins at typical)
   trunk        FAIL 1471 trunk nets, 1232 exceptions
   aged timing  func setup worst slack -0.044 ns, hold and removal +0.301 ns (late-only ageing)
                shift setup worst slack 5.581 ns, hold and removal -0.216 ns (late-only ageing)
   scan         8 passed, 0 failed, SCAN PASS
   reset        RESET XCHECK PASS
   bench        12 runs, 0 failed

Against s11
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - s11 (release 1.6)
     - s13
   * - setup at the aged corner
     - +0.201 ns
     - +0.048 ns
   * - worst hold or removal
     - +0.075 ns
     - -0.140 ns (shift-mode removal)
   * - late-only ageing, func
     - setup +0.184 ns
     - setup -0.044 ns, hold +0.301 ns
   * - late-only ageing, shift
     - not checked
     - setup +5.581 ns, hold -0.216 ns
   * - clock skew / insertion / tree slew, slow
     - 0.461 / 3.773 / 0.358 ns
     - 0.656 / 3.875 / 0.356 ns
   * - register clock pins, typical
     - 146 ps
     - 148 ps (flow), 151.74 ps (sign-off)
   * - trunk exceptions
     - 90 on 555 nets
     - 1,232 on 1,471 nets
   * - global-route overflow
     - 11,625
     - 9,543
   * - IR drop VDD / VSS
     - 1.79% / 2.44%
     - 1.85% / 1.67%

Causes
------

The late-only setup miss is the x link's input to its ready register, through the lead limit's compare, and the late-only shift hold miss is ``rst_n`` into the bridge's ``pclk`` synchronizer, which shift mode times with no input delay and which no hold repair covers (design review D6). The removal miss is the ``presetn`` path in shift mode, where the constraints time ``presetn`` against ``pclk`` with no input delay. The ECO puts two buffers ahead of those reset pins for the margin, which held on s11 (+0.075 ns of hold) and fall short on this layout. The skew, the clock pins at typical and the trunk come from the tree's balance on this placement: on the extracted arrivals the latest leaf group without a delay cell came at 3.836 ns while most groups started near 3.37 ns, so the ECO put delay cells ahead of 985 leaf groups (81 on s11), each a trunk net, and the skew still read 0.656 ns. The placement differs from release 1.6's because the netlist of the mends places the pair generator's v array at the west edge (``runs/t65.rst``). All misses stand in ``signoff/pending``, the sign-off rows added after this run.

Not run
-------

The views were built and accepted on t74's layout, whose DEF equals s13's, and not from s13's build folder. No release-bar run was made.
