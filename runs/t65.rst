t65 to t74: the lead limit and table port mends, the power grid's VSS share, and the layouts of the new netlist
===============================================================================================================

The RTL mends of the lead limit (commits ``4a24225``, ``abc2686``, ``5c43dea``) and of the table port (``0ac4ee2``) change the netlist by about 60 cells, and the power grid change (``8872abb``) moves every met4 strap by 3.8 um. The layouts below were built with ``make eco`` in clean clones, with seven layout threads unless stated, on an empty build folder.

The power grid on the released netlist (t65)
----------------------------------------------

t65 is release 1.6's netlist with the new grid: a met5 strap pair over the north queues' top VDD and VSS bars, the bottom ground bar's own strap, and the met4 phase at 4.2 um, so that every north channel feeds VSS with as many straps as VDD. Sign-off's ``power`` and ``ir`` groups (``signoff run --only power,ir``) gave:

.. code-block:: text

   VDD  Worstcase IR drop: 2.91e-02 V   Percentage drop : 1.82 %
   VSS  Worstcase IR drop: 2.63e-02 V   Percentage drop : 1.64 %
   note: static, with ideal supplies: VDD at the 49 points of power.sources; VSS at the 51 points of power.sources

against 1.79% and 2.44% on s11. The VSS drop had been worst at the x_a queue (39.1 mV), whose ground reached the feeds only through the bottom bar's strap, 680 um from the north edge, and through the v_b/x_a channel's one VSS strap. The grid builder dropped the second of two straps laid by separate commands over the top bars, 1.66 um apart, and left every VDD bar of the six queues unconnected, so the pair is one command. The channel check in ``flow/pdn.tcl`` stopped the grid stage at the old phase of 8.0 um (2 VDD and 1 VSS straps in the v_b/x_a channel) and at 3.0 um (the same in the v_a/v_b channel).

t65's placement equals s11's, but its tree and route do not: the route left 8,209 tracks of overflow and 0 violations, and after the ECO setup read -1.871 ns. The late-only check on the flow's extraction read setup -1.865 ns and hold +0.365 ns in func mode, and failed. The worst path was the recovery of lane 1's reset stage behind the clk reset synchronizer's net, a chain of 25 repair buffers (7.3 ns). On a placed design without its clock tree the late-only check also failed in shift mode (setup -83.1 ns, hold -39.2 ns).

The late-only hold round of the ECO (``803c2dd``) was tried on t65's layout with its margin raised to 0.40 ns: it inserted 385 hold buffers, routed 745 nets again with no router violation, and read late-only hold +0.375 ns against +0.364 ns before.

Placement of the new netlist (t66 to t69)
-----------------------------------------

t66 is the first form of the RTL mends on release 1.6's grid. Synthesis gave 93,862 cells. The first placement pass, which weighs wire length alone, put the pair generator at the west edge (median x 497 um against 1,418 um on s11) and lane 0 in the middle of the band (1,296 um against 203 um). Global routing failed with 55,709 tracks of overflow, 32,805 of them on met2, and 1,572 nets across the south row's top edge against 941 tracks. The same flip had stopped p1 (``runs/r36.rst``).

t67 tried guides on that netlist, each judged by a global route straight after placement (s11's netlist gives 28,311 tracks there):

.. list-table::
   :header-rows: 1

   * - Form
     - v array box after the first pass (x, um)
     - Quick route overflow
   * - none
     - 55 to 465
     - 52,632
   * - pair generator fixed between lanes 1 and 2 for the start of the first pass
     - 55 to 465
     - not run
   * - pair generator in a fence between the tables of lanes 1 and 2
     - 798 to 1,078, other cells at 74% to 85% outside it
     - not run
   * - v array held as a block at table 2's centre for the first pass
     - 1,173 to 1,566, lanes out of order
     - 52,260
   * - the same between tables 1 and 2
     - 897 to 1,291
     - 64,181
   * - nets between each lane and its table weighted 4
     - 403 to 862, lanes in order
     - 41,258
   * - weighted 8, v array held between tables 1 and 2
     - not read
     - 41,410
   * - the placer's second random draw (a setting of the tools, not taken)
     - 409 to 865
     - 42,034

None came near s11's placement, whose lanes 0 to 2 lie packed west of the pair generator and lane 3 east of it. The quick route did not foretell the full flow: t68, with the weights of 4, left 10,410 tracks after the route's repairs.

t68 (weights 4, new grid) stopped in detailed routing at about 1,500 violations after nine iterations, 1,450 of them west of x = 200 um at the band's top, where lane 0's x array met the channel mouth of the u_a queue. Its detailed placement also read -1.13 ns of setup on a new path: the first form added the end markers of the beat being taken into the lead count through an adder and a compare, 5.9 ns after the 3.8 ns link input delay. ``abc2686`` compares from registers instead. t69 (weights 8) was stopped at the tree stage once that fault was found.

Layouts of the mended RTL (t70 to t73)
--------------------------------------

t70 (weights 4) and t71 (no weights) are the RTL of ``abc2686``. Both routed to 0 violations, with 11,770 and 13,116 tracks of overflow, and both missed setup after the ECO, by 1.314 ns and 2.019 ns. On t70 the worst path was the recovery of a ranker flop: the ranker's reset stage drove its 29 region buffers through one chain of 20 repair buffers, 6.5 ns long after routing. The design review's case D1 then changed the lead limit again (``5c43dea``).

t72 and t73 are the RTL of ``5c43dea``, with the region buffers of each unit's reset grouped again in 400 um squares under a buffer at each group's centre, so that the repairs fill in only between the stage and the group buffers. t72 (weights 4) left 19,370 tracks of overflow and 206,025 violations after the second detailed routing iteration, and was stopped. t73 (no weights) left 6,952 tracks and routed clean, but missed setup by 0.651 ns after the ECO. On its extraction with the ageing on late delays alone, lane 0's min tree read -0.707 ns, the ranker's stage still drove its 17 group buffers through a chain of 27 repair buffers (+0.122 ns of recovery), and the link inputs reached the ready registers at -0.16 to -0.34 ns, since synthesis had folded the selection by the beat's end markers back into the count's adder.

t74 is the flow's form: the RTL of ``9fa008e``, which counts a taken beat as two end markers and so keeps the link data off the ready register, and groups nested until a stage drives at most four buffers (``8796643``). The first pass put the v array at the west edge again (x 30 to 474 um), and global routing left 9,543 tracks. Detailed routing reached 0 violations, the late-only hold round was not needed (+0.312 ns), and the flow read setup -0.083 ns and hold +0.087 ns after the ECO. On the flow's extraction with the ageing on late delays alone, the worst paths were lane 2's block4 (-0.188 ns), the x link's pending end-marker count (-0.151 ns) and its ready register (-0.020 ns), and the ranker's recovery read +2.160 ns. The whole sign-off run s13 builds the same layout (``runs/s13.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Form
     - Overflow
     - Router violations
     - Setup after the ECO
   * - t65
     - release 1.6
     - new grid
     - 8,209
     - 0
     - -1.871 ns
   * - t66
     - first form
     - release 1.6 grid
     - 55,709
     - not run
     - not run
   * - t68
     - first form
     - weights 4
     - 10,410
     - about 1,500, stopped
     - not run
   * - t70
     - ``abc2686``
     - weights 4
     - 11,770
     - 0
     - -1.314 ns
   * - t71
     - ``abc2686``
     - none
     - 13,116
     - 0
     - -2.019 ns
   * - t72
     - ``5c43dea``
     - weights 4, unit reset groups
     - 19,370
     - 206,025, stopped
     - not run
   * - t73
     - ``5c43dea``
     - unit reset groups
     - 6,952
     - 0
     - -0.651 ns
   * - t74
     - ``9fa008e``
     - nested unit reset groups
     - 9,543
     - 0
     - -0.083 ns

The weights are not in the flow. They kept the lanes in the tables' order in the first pass, but gave no layout better than the flow without them. Setup after the ECO is the flow's own figure at the aged corner.

Not run
-------

The experiments of t67 were judged by a global route after placement alone. t66, t68, t69 and t72 did not reach the ECO, and t65 and t70 to t73 were not extracted by sign-off or checked for their clock tree and trunk.
