t77 to t85, e8 to e10, s17 and s18: the layouts of the kept link positions
==========================================================================

The kept link positions (commits ``b2e942a``, ``39aa65f`` and ``6e7b76d``) change the ingress and the resets in ``spf_former``, so every run starts from a new netlist. Each ran ``make build/spf_former/eco.done LAYOUT_THREADS=7 SYNTH_THREADS=7`` from synthesis on, in main's build folder or in a worktree of its own, with HOME empty. Two flow changes came with them: each register that drives an SRAM input moves to the driver of its data input before the port buffers and repairs (commit ``4347788``), and for t81 and t84 only, the strip under the south row at the channel density (commit ``41aca24``, taken back in ``65ef347``). e8 is an ECO trial on a copy of s16's build folder.

e8: setup repair with the ageing on late delays
-----------------------------------------------

s16's late-only check read -0.031 ns on sign-off's extraction, and -0.112 ns on the flow's (``u_pair_gen.current_bits[51]``). e8 ran the late-only round of the ECO again on s16's database with a setup repair to a 0.05 ns margin ahead of the hold repair. The repair grew 91 cells and 441 buffers, was timed in full at -0.514 ns and was taken back, so the path stayed at -0.115 ns. The change was dropped, and the cause was sought in the placement instead.

t77 (commit ``4347788``)
------------------------

Synthesis gave 94,081 cells and 26,481 registers. Detailed placement moved 127 registers to their logic, the head sets' ``write_next`` among them (590 to 663 um each). The placement itself had changed: lane 0's cells spread over x = 75 to 1,458 um (10th to 90th percentile), against 738 to 1,533 um on s16, and the tree stage read -5.046 ns inside lane 0 (``key5[48][3]`` to ``key6[6][0]``). Global routing stopped with an error. By the router's report 18% of the die asked for more than detailed routing can fill, up to 344% near (1131.6, 427.8) um, and 1,787 nets had to cross into the south row from above, where it counted 937 tracks.

The south row held 8,707 cells against 5,888 on s16, most of them logic of no unit name and repair buffers.

t78 (commit ``39aa65f``)
------------------------

The narrower release of stopped links gave a new netlist and placement again. Global routing left 8,017 tracks of overflow with no gcell edge short, and detailed routing ended clean, but the finished layout read -1.290 ns at ``u_arbiter.u_head_sets.write_next[4]``. The register now stood beside the head sets, and the path's start, the ranker's ``pick_score``, stood at x = 1,927 to 2,170 um, 1 mm west of the head sets (at 2,853 um on s16). The ECO's second round added 1,641 delay cells to balance a latest sink at 3.958 ns and left -4.326 ns, and the run was stopped.

t79 and t80: the placer's timing aims
-------------------------------------

The placement runs with ``-skip_io``, although the pins are fixed by then, and that option also turns off the placer's timing and routability aims. t79 dropped it: the timing-driven placement repaired the netlist inside the placer (+9.87% area) and put buffers behind the reset stages, and detailed placement stopped, since its script finds each stage's test bypass as the stage's direct load. t80 also kept the netlist as synthesized (``-keep_resize_below_overflow 0``). Its tree stage read +0.024 ns, but global routing stopped on 741 nets into the strip below the store, with 1,622 gcell edges short. Neither change was kept.

t81 and t84: the strip under the south row
------------------------------------------

About 2,000 cells stood in the strip below the store on t80 (1,351 on s16), so t81 gave that strip the channel density of 15%. Global routing passed with one edge short and detailed routing ended clean, but the finished layout read -1.233 ns at ``u_ingress_u.ended_tag[2]``, on the new clear of the link positions, which took ``config_rst_n``, the reset tree of the register file. Lane 1 read -1.114 ns inside itself. The ranker had left the strip and crowded into the band, and its clock pins reached 4.27 ns (``u_ranker.set_queue``), so the ECO's first round added 3,301 delay cells. The clear then took a sampler of its own (commit ``6e7b76d``). On that netlist t84, still with the strip, left 10,937 tracks over 115% and stood at 17,953 violations in detailed routing, and was stopped, and the strip went back to the full density.

t85 (commit ``65ef347``)
------------------------

The same netlist without the strip routed as s16 did: global routing ended with 17,668 tracks of overflow and no gcell edge short (s16's router went on to 9,732 tracks with 57 edges short), and detailed routing ended clean. The finished layout read -0.243 ns on the flow's extraction. The ECO went wrong in its second round: one delay cell ahead of ``clk_leaf_96`` stood at (1074.6, 92.5) um after legalization, 290 um east of its leaf in the crowded strip under the south row, so the group of ``u_pair_gen.pair_data`` came at 4.746 ns, against a median of 3.603 ns. The third round then added 14,361 delay cells to follow it, and the run was stopped.

.. code-block:: text

   clk_leaf_96                 clkbuf_4   at 788440 46240    arr 4.745
   clk_delay_eco_r2_98853870   clkbuf_4   at 1074560 92480   arr 4.238
   clk_delay_eco_51752224      clkbuf_4   at 776940 32640    arr 3.496

e9: displaced delay cells taken out
-----------------------------------

e9 ran the ECO again on a copy of t85's build folder from its finished layout, with a delay cell taken out again wherever the legalizer put it more than 50 um from its loads. The rounds added 595, 88 and 519 delay cells and took out 21, 20 and 55, the latest sink stayed at 3.80 to 3.87 ns, and setup read +0.056 ns on the flow's extraction after the third round. The fourth round, for seven slews and loads, buffered the presetn net, which ran 1.3 mm to the sampler of the new position clear beside the ingresses, and left the bridge's ``u_ack_sync.stage1`` at -0.316 ns against the one-period bound of the reset pins. The sampler now stands beside the APB pins (commit ``5d6f294``), and the whole sign-off run s17 builds that layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Finished layout, setup
     - After the ECO
   * - t77
     - failed, 16,553 edges short
     - not reached
     - not reached
   * - t78
     - 8,017 tracks, no edge short
     - -1.290 ns
     - stopped at -4.326 ns, 1,641 delay cells in round 2
   * - t79
     - not reached
     - not reached
     - not reached
   * - t80
     - failed, 1,622 edges short
     - not reached
     - not reached
   * - t81
     - one edge short
     - -1.233 ns
     - stopped, 3,301 delay cells in round 1
   * - t84
     - 10,937 tracks over 115%
     - not reached (17,953 router violations)
     - not reached
   * - t85
     - 17,668 tracks, no edge short
     - -0.243 ns
     - stopped, 14,361 delay cells in round 3
   * - e9
     - t85's
     - t85's
     - +0.056 ns after round 3, -0.316 ns after round 4

Setup figures are on the flow's extraction at the aged corner.

s17: the whole sign-off run of ``5d6f294``
------------------------------------------

s17 is ``make signoff SIGNOFF_ARGS=--record LAYOUT_THREADS=7 SYNTH_THREADS=7`` in a clean clone of commit ``5d6f294`` (the ECO of e9 and the presetn sampler beside the APB pins), with HOME empty. Its route was clean with 11,944 tracks of overflow and one edge short, and the finished layout read -0.213 ns. The ECO's first round added 285 delay cells and took out 6, but the second round's routing left 26 violations, 23 of them shorts on met1 to met3, most at the corner of the west margin below the u queue around (180, 986) um, where the router found more nets than tracks. Extraction then refused the layout with 37 faults, and the run stopped.

CI's checks passed in a clean clone of the same commit in 2,131 s (route check 5 passed with -0.213 ns listed in pending, ``EQUIVALENT`` in 42 s). The sampler went back where the placer puts it, so that the layout is t85's, and the fourth round repairs setup as well (commit ``e85e35b``).

e10 and s18: the ECO of ``e85e35b`` on t85's layout
---------------------------------------------------

e10 ran the four rounds and the late-only round of commit ``e85e35b`` on a copy of t85's build folder from its finished layout. The first three rounds repeat e9's exactly. The fourth round's setup repair took the ``presetn`` path from -0.316 to -0.195 ns on the flow's extraction. The GDS was streamed by hand after the rounds, since the ECO stage of ``make`` streams it and the trial did not. s18 is ``signoff run signoff/spf_former.toml --record`` on that build folder from a worktree of ``e85e35b``, and ``signoff run --only drc,lvs`` once the GDS was there (the first run found no GDS and failed both).

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 565 s
           fail slew/func/ss_100C_1v60_aged: 1 pins over; worst load_slew54031/A 0.785 ns (at most 0.75)
   FAIL  slack        47 of 48 items passed, 573 s
           fail recovery/func/ss_100C_1v60_aged: -0.059076 ns (at least 0), presetn to u_bridge.u_ack_sync.stage1$_DFF_PP0_/RESET_B
   PASS  clocks       16 of 16 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  lvs          11 of 11 items passed, 1488 s     (signoff run --only drc,lvs)
   PASS  drc          3 of 3 items passed, 2844 s

The ``presetn`` path leaves the pin at (40, 1417) um, runs to the bridge's reset gate, and comes back to the synchronizer beside the pin through 20 slew buffers and about 5.5 ns. The net also reaches the clk domain's new sampler of ``presetn`` 1.3 mm away, which draws it out. On the ``clk`` paths setup read +0.096 ns at sign-off (``x_data[37]`` to ``u_ingress_x.newest_tag[0]``), and the head sets' ``write_next`` stands beside its logic.

The project's checks on s18's layout:

.. code-block:: text

   clock tree   slow: FAIL skew 0.686 ns (insertion 3.887 ns, worst slew 0.376 ns); typical: PASS 141 ps; fast: PASS
   trunk        FAIL 1584 trunk nets, 1127 exceptions
   aged timing  func setup -0.040 ns (presetn path; clk paths +0.002 ns), hold and removal 0.323 ns
                shift setup 3.855 ns, hold and removal 0.205 ns
   scan         8 passed, 0 failed

The layout checks were run by their commands on the build folder, since ``make`` would have rebuilt every stage there, and the scan check's bad copy was not run. ``make bench-sim`` (12 of 12 runs) and ``make reset-xcheck`` passed on the RTL of ``e85e35b``, and sign-off's bench in Verilator passed 16 of 16 items in s18.

.. list-table::
   :header-rows: 1

   * - Figure
     - s16
     - s18
   * - sign-off verdict
     - PASS, 29 checks
     - FAIL (slack, electrical), DRC and LVS pass
   * - setup at the aged corner, ``clk`` paths
     - +0.026 ns
     - +0.096 ns
   * - recovery from the reset pins
     - met
     - -0.059 ns
   * - late-only ageing, func setup
     - -0.031 ns
     - -0.040 ns (+0.002 ns on ``clk`` paths)
   * - insertion / skew, own check
     - 3.779 / 0.596 ns
     - 3.887 / 0.686 ns
   * - typical clock pins, sign-off
     - 138.51 ps
     - 135.9 ps
   * - trunk exceptions
     - 493 on 880
     - 1,127 on 1,584
   * - overflow
     - 9,732 tracks
     - 17,668 tracks
   * - IR drop, VDD / VSS
     - 1.84% / 1.66%
     - 1.86% / 1.68%
   * - power
     - 272.0 mW
     - 275.8 mW
