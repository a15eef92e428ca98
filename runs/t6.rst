r32 and t6 to t12: nets into clock gates, and the clock tree placed by script
=============================================================================

The trunk check counted a net only when every load was a buffer or an inverter, so the nets that feed clock gates were never checked, and the layout gave them no non-default rule. The rule is now the specification's: a trunk net is every clock net from the port down that drives no register or SRAM clock pin. ``tests/cases/trunk_gate_bad.def`` (a net into one gate, on met2) passes the old check and fails the new one.

r32 is the layout of commit ``c5b90a2``, built again from an empty build folder on a new machine with the flow of r31. It is not equal to r31: the old check reads 686 exceptions on its 1,375 trunk nets (582 on r31), and global routing leaves 13,782 tracks of overflow (5,295 on r31). The tools and the netlist are the same (93,670 cells), so the layout stages do not repeat across machines.

The count on r32 before any fix
-------------------------------

The new rule finds 1,442 trunk nets and 2,138 exceptions. The nets into the gates carry 1,452 of them.

.. list-table::
   :header-rows: 1

   * - Loads of the net
     - Nets
     - Exceptions
   * - buffers and inverters only (the old rule's nets)
     - 1,375
     - 686
   * - clock gates only
     - 36
     - 513
   * - clock gates and buffers
     - 31
     - 939

.. list-table::
   :header-rows: 1

   * - Kind of trunk net (by its driver)
     - Nets
     - Routed wire
   * - inverter trunk from the pin
     - 2
     - 1,802 um
   * - branch drivers
     - 6
     - 1,138 um
   * - tree builder's levels (clkinv, inv, clkbuf, buf)
     - 985
     - 204,134 um
   * - delay cells of the balance
     - 56
     - 216 um
   * - nets into gates
     - 67
     - 11,785 um
   * - gate outputs into their subtree roots
     - 324
     - 2,881 um

By depth from the port, most exceptions lie at levels 9 and 10 (677 and 1,002), where the tree builder's nets meet the gates and the roots of the gated subtrees. By kind: 1,057 wires on met1 or met2, 540 tapered wires, 513 vias and 28 patches outside the cells.

The tree placed by script
-------------------------

In commits ``0490a07`` and ``814e9fc`` the tree builder is replaced by ``flow/cts.tcl``, which places every cell of the tree (the specification's clock tree section of those commits): an H-tree along the band's centre line to 16 columns, a driver for each column half and for each gap of the south row, taps over groups of endpoints, the clock gates (copied where they hold more flops than one leaf takes) and cluster buffers at one level, and leaf buffers. The tree is held while the repairs run, since repair_design had put a buffer on a gate's output and added a stage to its branch.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk check
     - Slow corner, func: insertion / skew / worst tree slew
     - Setup / hold (finish)
   * - t6
     - buffers at every level, 16 endpoints a tap, groups also bounded by span, balancing by size
     - 269 on 1,025 nets
     - 5.849 / 1.419 / 0.854 ns (369 pins over 0.40)
     - -0.165 / +0.049
   * - t6a
     - t6's tree, the trunk pass keeping vias inside the pins up to met2
     - 242 (at route)
     - not read
     - not read
   * - t6b
     - t6 with 5 empty sites beside each tree cell
     - stopped: 48,145 router violations in the first pass (6,477 with 2 sites)
     - not read
     - not read
   * - t7
     - inverters above the taps (eight on every path), gate copies of at most 40 flops within 300 um, 8 endpoints a tap, no balancing
     - 165 on 1,376 nets
     - 4.881 / 1.294 / 0.514 ns (29 pins)
     - -1.405 / +0.074
   * - t8
     - release 1.0's tree (tree builder) with the tree held, the padding, the trunk held in the signal route and the pclk flops moved
     - not read
     - not read
     - -0.521 / +0.040, 1 router violation and 1,201 antenna nets
   * - t9
     - t7 with balancing by size, down to size 4
     - 205 on 1,376 nets
     - 4.656 / 0.886 / 0.441 ns (22 pins)
     - +0.072 / +0.077
   * - t10
     - t9 with the gap drivers on column inverters of their own, balancing down to size 1
     - 219 on 1,381 nets
     - 4.605 / 0.863 / 0.439 ns (29 pins)
     - -1.497 / +0.072
   * - t11
     - t9 with the trunk pass curing its own antennas by metal bridges (commit ``814e9fc``)
     - 205 on 1,376 nets
     - 4.658 / 0.887 / 0.441 ns (22 pins); 231 ps at register clock pins at typical, 7,422 pins over 150 ps
     - +0.088 / +0.079
   * - t12
     - t11 with the leaves kept at their size
     - 206 on 1,376 nets
     - 4.675 / 0.877 / 0.430 ns (15 pins); 206 ps at typical, 4,948 pins over 150 ps
     - -0.179 / +0.071

A stage of clkbuf_16 on the trunk's loads took 0.5 to 0.6 ns once extracted (the double-width wire came to about 0.3 fF/um against the 0.2 assumed), so the buffer tree of t6 reached 5.85 ns. A clkbuf is two inverter stages, and the inverter tree of t7 took 1.0 ns off. The skew comes from the spread of loads: branches with one flop, one leaf or one endpoint, at the east end and in the south channel, are 0.8 ns ahead of the lane-pipeline and array-entry branches in the west. Balancing by size (t9) took 0.4 ns of it, and smaller cells at light loads gained little more (t10), while t10's timing fell to -1.497 ns.

The trunk exceptions fell from 2,138 to 205. What is left on t10 is taper within about 2 um of the pins of sdlclkp_4 (82 of 144 tapered pieces) and of the smaller clkbuf and clkinv cells, 28 tapered runs of 150 to 400 um on the nets of the upper inverters, and met2 jogs and M2M3 vias just outside the cells. Pictures of the tree are made by ``make clock_picture``.

``pclk`` was spread over about 1 mm, because the placer drew the APB slave and the bridge's ``pclk`` half towards the bridge's ``clk`` half. With its 93 flops moved beside the APB pins before the repairs, one driver and three leaf buffers reach them: 1.02 ns of insertion, 17 ps of skew and 0.255 ns of slew on t9 (0.438 ns on r31).

Global-route overflow fell from 13,782 (r32) to 9,599 tracks on t9, mostly on met2 in the band, and detailed routing ended clean on t9. t9 left six antenna violations on trunk nets into small leaf buffers, because the signal pass leaves the trunk alone and the trunk pass skipped the cure. The trunk pass now cures them with metal bridges, and t11 has none.

The typical corner, read first on t11, shows a miss that the slow corner hides: 231 ps at register clock pins against 150 ps, on 7,422 pins. The balancing had made many leaves smaller, but keeping them at clkbuf_16 (t12) left 4,948 pins over, so most of it is the leaf's own load: 40 flops within 300 um of half perimeter is more wire than the 45 fF allowed for. t12 also lost setup (-0.179 ns), and was not kept.

Not run
-------

The clock-tree check ran on t6, t7, t9 and t10 at the slow corner in the func mode, and on t11 and t12 at the slow and typical corners in the func mode. The fast corner, the shift mode, the ECO, sign-off and the views were not run on any of these layouts. No release run was made, because the tree does not meet the clock limits. t11's flow is commit ``814e9fc``. In CI its final netlist failed the equivalence check: 680 copied clock-gate registers have no partner in the RTL, and the check ends undecided (exit 2) in the replace mode of the flow and also in the settled mode, which allows copied registers. The flow on main therefore went back to release 1.0's tree (commit ``0742689``). CI's layout of that commit, r33, gives 1,994 exceptions on 1,442 trunk nets, 5,425 tracks of overflow, and 4.603 ns, 0.649 ns and 0.481 ns at the slow corner before the ECO, with 117 ps at typical. r32 and r33 come from the same flow and netlist and differ by 8,357 tracks of overflow.

Next steps
----------

- Balance by construction: groups of equal count at each level (partitioning by medians rather than by a fixed column grid), so that no branch is light.
- Leaves of fewer flops or a smaller span, sized from the typical corner's 150 ps.
- Keep the smallest tree cells off the trunk pins, and find a way into the sdlclkp_4 pins without taper (taper is the router's own near a pin).
