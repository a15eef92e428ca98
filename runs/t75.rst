t75 to t76 and e6 to e9: the layouts of the lead limit from tags
=================================================================

The lead limit that reads each link's position from its tags changed the ingress and its wiring in ``spf_former``, so the netlist, placement, tree and route are new. Both layouts ran ``make eco LAYOUT_THREADS=7 SYNTH_THREADS=7`` in main's build folder from synthesis on. The ECO trials e6 to e9 copy t76's build folder and run the ECO's rounds again from its finished layout, so they differ from t76 only in the ECO. Sign-off figures come from ``signoff run --only corners,parasitics,slack,clocks,electrical`` with an output folder of its own, and the clock figures from ``scripts/check_clock_tree.tcl`` on the flow's extraction.

t75 (commit ``dd72641``)
------------------------

Synthesis gave 94,161 cells (93,479 for s15). Global routing ended at 9,744 tracks of overflow, but with 270 gcell edges short of tracks and the trunk rule dropped from 272 clock nets to ease the congestion, against 57 edges and none on s15's route. The router's report put the tightest area at (179.4, 938.4) um, the corner of the west margin below the u queue, at 169% of what detailed routing can fill, with 5,121 tracks over 115% (1,383 on s15). Detailed routing went from 187,081 violations to 24,914 in five iterations, and after its repairs started again at 13,718 and stayed between 18,015 and 19,511. The run was stopped there. The cells within 50 um of that corner are the pair generator's, as on s15, so the demand was wire through the corner and not a new crowd of cells.

t76 (commit ``cd41fb4``)
------------------------

The escape that lets every link go on when the lead limit holds all three (design review L2, L3) changed the netlist again: 94,526 cells and 26,479 registers. This placement routed as s15's did: 9,732 tracks of overflow, 57 edges short, the worst area 132% at (579.6, 496.8) um with 1,960 tracks over 115%, and no violation after detailed routing. After the ECO as it stood:

.. code-block:: text

   setup on the flow's extraction  -0.203 ns, u_ranker.pick_score[1] to u_arbiter.u_head_sets.write_next[5]
   sign-off slack                   FAIL setup/func/ss_100C_1v60_aged: -0.13459 ns, 1 of 64109 endpoints
   clock-tree check, slow           insertion 3.746 ns, skew 0.751 ns (limit 0.6), FAIL
   clock-tree check, typical        worst clock-pin slew 160 ps (limit 150 ps), FAIL

The setup path is wire-bound: the head sets' ``write_next[5]`` sits at (3205, 52) um in the south channel, and its logic at y = 609 um, so the last 550 um take three buffers and 0.9 ns. The register's clock came 0.30 ns earlier than the launch. The repairs left the path as it was.

The skew came from one group, ``clk_leaf_196`` under ``clk_tap_273``, which drives four table read registers of lanes 2 and 3 at 2.994 ns, 0.75 ns ahead of the latest sink. Every other group started at 3.241 ns or later. The ECO's clkbuf_4 delay cell would have added 0.223 ns and left 0.044 ns of setup slack on a path that lane 2's ``rdata0[8]`` launches, under the 0.05 ns margin, so it was taken out, and the group stayed where it was.

The eight pins over 150 ps at typical are the flops of one gate copy of lane 2's x array, ``clk_gate_copy_1124``, already at sdlclkp_4, the largest size. Its eight flops lie in a 50 um box, and its output read 0.281 ns at the slow corner.

The ECO trials
--------------

e6 gave the balance a second delay cell, clkbuf_2, which added 0.174 ns ahead of ``clk_leaf_196`` and left 0.093 ns on that path. clkbuf_16 added 0.232 ns and clkbuf_8 0.212 ns. The later rounds take the balance again on the extracted wires, and a register that still misses setup takes one delay cell ahead of its leaf cell, while its group's launched paths keep the margin and it stays no later than the latest sink or within 0.55 ns of the earliest one. A later round found the balance's leaf cells held from the round before, and the ECO stopped on it, so a held leaf is let go for the insertion alone.

.. code-block:: text

   eco: sky130_fd_sc_hd__clkbuf_2 ahead of clk_leaf_1040 for u_arbiter.u_head_sets.write_next[5]$_DFF_P_, setup -0.217 to -0.061 ns
   eco: sky130_fd_sc_hd__clkbuf_4 ahead of clk_gate_copy_245 for gen_lane[0].u_lane.block4[2][7]$_DFF_P_, setup -0.078 to 0.146 ns

On e6 sign-off's slack group passed every item, with setup at +0.026 ns, and the clock-tree check read 0.578 ns of skew. The clock pins of ``clk_gate_copy_1124`` still read 150.96 ps at typical in sign-off's ``clocks`` group and 160 ps in the project's check. e7 then splits a gate at the largest size whose clock pins pass the sizing limit of 0.23 ns: a copy on the same clock, enable and test enable nets takes the half of its flops east of their median.

On e7 the second round split eight gates, and the third round four of their copies again, since a copy placed at the centre of its half hangs from the same tap net at a longer wire and its clock input slews more. Setup on the flow's extraction read -0.100 ns after the ECO, against -0.203 ns on t76.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - t76
     - e6
     - e7
   * - setup, flow's extraction after the ECO
     - -0.203 ns
     - -0.102 ns
     - -0.100 ns
   * - setup, sign-off
     - -0.135 ns (FAIL)
     - +0.026 ns
     - not run (see s16)
   * - insertion / skew, slow, own check
     - 3.746 / 0.751 ns (FAIL)
     - 3.759 / 0.578 ns
     - 3.779 / 0.596 ns
   * - clock pins, typical, own check / sign-off
     - 160 ps / not run
     - 160 / 150.96 ps (FAIL)
     - 150.0 ps (2 pins over, FAIL) / not run
   * - trunk exceptions
     - 339 on 795 nets
     - not run
     - 493 on 880 nets

The split leaves two clock pins of lane 2's x array at 150.0 ps in the project's check. The split copies take a longer clock input wire from the tap, and the gate's output slew follows the input slew as much as the load, so splitting again gains little. Placing a copy nearer its tap was not tried. The whole sign-off run s16 takes the ECO as committed in ``587c50f``, whose gate copies carry the round in their names, so its layout may differ from e7's in the order of the router's nets.
