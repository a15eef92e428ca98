t53 to t64: setup margin in the ECO for t52's tree, the inner tree nets held to 0.36 ns, the west zone, taps held at size, and the review's fixes
=================================================================================================================================================

t52 (``runs/t41.rst``) gave the best tree of the earlier runs, but missed setup by 0.366 ns on one lane path. t53 to t58 start from t52's finished layout, so they share its placement, tree and global route, and differ only in the ECO. They ran with four layout threads and were read with the trunk check and the clock-tree check on the extracted final layout.

Cause of t52's setup miss
-------------------------

On the finished layout the path from ``gen_lane[3].u_lane.key5[37][2]`` to ``key6[4][1]`` had +0.153 ns. The ECO's first round put 83 delay cells ahead of early leaf groups, which left two paths short on estimated wires (-0.129 ns into ``gen_lane[0].u_lane.slope_u_product3[13]``). Its setup repair mended them with 190 buffers, also on estimates. Once routed, the lane 3 path ran through two new inverter pairs behind weak gates and read -0.337 ns. The clock arrivals at both ends were the same as on the finished layout. The second round's setup repair found no move with the placed cells held.

.. code-block:: text

   finish   _135681_ nand2_2 -> _136240_ and3b_1 0.540 -> _136251_ o21ai_0 0.548 -> _136252_ 0.434    slack +0.153
   final    _135681_ nand2_2 -> _136238_ and3_1 0.431 -> rebuffer43586 -> rebuffer43587
            -> _136251_ o21ai_0 0.530 -> rebuffer43589 inv_1 0.384 -> rebuffer43590 -> _136252_   slack -0.366

Attempts
--------

t53 raised the setup repair's price of slack against area, and its effort, through a hook of the tools. Nothing changed: -0.367 ns after the first round and -0.375 ns after the second.

t54 sized up each cell on a failing path in the second and third rounds, on the extracted wires of the round before, where that gained slack at the endpoint. The second round's estimate rose from -0.337 to +0.024 ns with 9 cells, but the routed layout read -0.376 ns, and the third round -1.217 ns. In the lanes the legalizer had moved the larger cells 20 to 30 um from their places (one net grew from 4.7 to 30 um, another from 146 to 175 um).

t55 sized up only cells that fit beside their neighbours, so that none moves. With the lanes at 84 to 91% of their rows, 3 cells fitted, and setup read -0.346 ns.

t56 removes the cause. The first round adds no delay cell that leaves a path launched from its group with less than 0.05 ns of setup slack. One delay cell of 83 was left out, the first round found no setup violation, and setup ended at +0.018 ns, the finished layout's figure.

t57 adds t55's sizing in place to t56, on every path under 0.15 ns in the second round, for the margin that sign-off and the late-only ageing need. It sized up 11 cells and gave +0.118 ns in the flow. On its layout, sign-off's ``timing`` and ``electrical`` groups passed (``slack`` 48 of 48 items, ``electrical`` 19 of 19), and the late-only ageing check on sign-off's parasitics read +0.185 ns (+0.077 ns on s10). The ``clocks`` group was stopped before it ended, to free the machine for t58's sign-off run. A first form of t57 that went on sizing a path past the margin sized up 26 cells, and gave +0.122 ns and 103 exceptions.

t58 adds one change to t57. The ECO sizes up inner tree cells whose extracted slew passes 0.36 ns instead of 0.39 ns. Only ``clk_tap_264`` was over, at 0.360 ns on the finished layout's wires, and it went from clkinv_4 to clkinv_8. Its column-half net stays light, since that inverter drives four taps. Earlier, with eight taps, the sized-up taps loaded their column-half nets to 0.386 ns (t45, t47). t58 meets every clock aim of the tree at the slow corner, and gives the fewest trunk exceptions so far, 90 on 555 nets (46 tapered, 24 on met1 or met2, 16 vias, 5 patches). By place, 26 are at tap outputs, 15 at the ECO's 81 delay cells, and 24 are pieces more than 1 um from any pin. The flow takes t58's form (commits ``b8d7331`` and ``23ef9c6``).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion / skew / tree slew (slow)
     - Clock pins, typical
     - Trunk exceptions
     - Setup (flow)
   * - t52
     - t46, taps balanced within 0.31 ns, four taps per column-half inverter
     - 3.774 / 0.449 / 0.361 ns
     - 146 ps
     - 112 on 557 nets
     - -0.366 ns
   * - t53
     - t52, repair's price of slack raised
     - 3.774 / 0.449 / 0.361 ns
     - 146 ps
     - 106 on 557
     - -0.375 ns
   * - t54
     - t52, failing paths sized up, cells legalized
     - 3.774 / 0.449 / 0.361 ns
     - 146 ps
     - 112 on 557
     - -1.217 ns (third round)
   * - t55
     - t52, failing paths sized up in place
     - 3.774 / 0.449 / 0.361 ns
     - 146 ps
     - 112 on 557
     - -0.346 ns
   * - t56
     - t52, no delay cell that leaves a launched path under 0.05 ns
     - 3.773 / 0.460 / 0.361 ns
     - 146 ps
     - 103 on 556
     - +0.018 ns
   * - t57
     - t56, paths under 0.15 ns sized up in place
     - 3.773 / 0.460 / 0.361 ns
     - 146 ps
     - 112 on 556
     - +0.118 ns
   * - t58
     - t57, inner tree nets sized up from 0.36 ns
     - 3.773 / 0.461 / 0.358 ns
     - 146 ps
     - 90 on 555
     - +0.110 ns
   * - t59
     - t58 with t49's reset trees (review C29, C30)
     - 3.782 / 0.487 / 0.358 ns
     - 143 ps
     - 170 on 581
     - -0.433 ns
   * - t62
     - t58 with every tap held at clkinv_8
     - 3.794 / 0.454 / 0.359 ns
     - 141 ps
     - 298 on 724
     - +0.081 ns
   * - t63
     - t58's flow with review C33, C34 and C37 fixed, from detailed placement
     - 3.773 / 0.461 / 0.358 ns
     - 146 ps
     - 90 on 555
     - +0.110 ns
   * - t64
     - t58, delay cells and hold repair with 0.15 ns of setup margin
     - 3.774 / 0.461 / 0.358 ns
     - 146 ps
     - 97 on 554
     - +0.111 ns

Hold stayed between +0.106 and +0.111 ns in the flow. The exceptions moved between 90 and 112 with changes that touched only data nets or one tap, through the nets that the ECO routes again.

Reset trees of review C29 and C30 (t59)
---------------------------------------

t59 builds t58's flow from detailed placement with t49's reset trees: a buffer for each 600 um column of region buffers, so that the unit's mux no longer drives them over 1.2 mm, and regions of under 20 loads merged into the nearest larger one (13 region and 2 group buffers on the arbiter's net, 13 and 3 on the ranker's). As on t49, setup failed in the pair generator's mask loop, from ``u_pair_gen.current_bits[23]`` to ``current_bits[41]``, launched at 3.590 ns and captured at 3.258 ns, -0.240 ns on the finished layout and -0.433 ns after the ECO. The loop's registers straddle the two halves of the tree below the root pair. The delay-cell rule of t56 holds back a delay cell for the early group, since that group launches the same loop. It gave 170 trunk exceptions on 581 nets and 9,857 tracks of overflow. t59 is not in the flow.

t59's third round also stopped at the placement check with two cells outside their rows. The sizing in place had let a cell at a row's end grow past it. The check of free room now takes the row's ends, hard blockages and the padding of conb_1 cells into account (commit ``9ec0a3b``), t59's third round then passed the check, and t58's ECO built again with it gave the same DEF.

West zone (t60, t61)
--------------------

The signal route holds the routed trunk as special nets, except the nets with a pin in the west zone, which reaches 120 um east of the north row's west end (r37). The zone had not been tried again on the tree placed by script. t60 and t61 route t58's tree with the zone ending at the north row's west end (0 um) and 60 um beyond it. They gave 108 and 118 trunk exceptions on 567 and 561 nets, against 90 on 555, with setup +0.127 and +0.140 ns, 0.357 and 0.359 ns of tree slew, and the same global route. Both lie at or above the spread of 90 to 112 that the ECO's changes alone gave on one route, so the zone stays at 120 um.

Taps held at clkinv_8 (t62)
---------------------------

t62 builds t58's flow from detailed placement with every tap held at clkinv_8, so the tree stage makes no tap smaller (taps' balance slew 0). On t58, 26 of the 90 exceptions lay at tap outputs, at 12% of the clkinv_4 taps' pins against 5% of the clkinv_8 taps'. With no tap slowed, the leaf groups spread further, the ECO added 250 delay cells instead of 81, and the exceptions rose to 298 on 724 trunk nets. Setup was +0.081 ns, the tree slew 0.359 ns, and the global route 10,211 tracks over. The taps' balance stays at 0.31 ns.

Review of the revision (t63, t64)
---------------------------------

A fresh review of the revision after s11 (``doc/design_review.rst``, C33 to C37) found that the sizing in place checked neither the nets into the sized cell nor other short endpoints, that its row test stopped the round on a new cell not yet on a row, that taps per half would halve at 96 leaf cells, and that the margins of the delay cells and the hold repair do not cover the late-only ageing check. t63 is the flow with the first three fixed (commit ``f959e4b``), built from detailed placement with seven threads. It sized the same 11 cells, and its tree stage log and its final DEF equal s11's, so release 1.6's layout stands for it. t64 took s11's finished layout through the ECO with the delay cells' margin at 0.15 ns and a setup margin of 0.15 ns on the hold repair. It gave 97 trunk exceptions on 554 nets, setup +0.111 ns and the same clock figures, and the late-only check on the flow's own extraction read +0.005 ns against +0.004 ns on s11, on a pair generator path launched in the east half of the band and captured in the west half. On sign-off's extraction the same check reads +0.184 ns on s11. t64 is not in the flow.

Overflow of this route
----------------------

All these runs share t52's global route, which left 11,625 tracks over the adjusted capacity (9,788 on s10). The router reports that every one of the 9,360 edges over it still has free tracks, so the overflow lies within the adjustment that the flow holds back on met1 to met4. By the congestion report, 8,414 of its 11,370 tracks after the incremental passes lie in the middle band, and 95% of those west of x = 2,000 um:

.. code-block:: text

   band column (um)    0-400  400-800  800-1200  1200-1600  1600-2000  2000-2400  2400-2800  2800-3240
   overflow (tracks)     799    2,147     1,754      2,151      1,168        284         77         34

Lanes 0 to 2 sit between x = 0 and 1,100 um (their registers' medians at 202, 517 and 863 um), while their tables start at x = 30, 581 and 1,133 um, and the pair generator lies between x = 1,117 and 1,759 um, above table 2. The lanes' rows are 84 to 91% full there. Lane 3, between x = 1,808 and 2,173 um, is as full, and its columns carry a tenth of the overflow. The pair generator's columns carry about a quarter of it at 44 to 66% of their rows, where the v array's words fan out to every lane. Placing each lane above its own table was tried on r17 (``runs/r17.rst``) and raised the overflow. It was not tried again here.

What was not done: the router violation counts of t60, t61 and t64 were not read, the layouts of t59 and t64 were not run through sign-off, the ``clocks`` group of sign-off was not run to its end on t57, the detailed router's violation count was not read on t53 to t56, and the ECO's data sizing was tried only on t52's placement and route.
