t41 to t52: the tree's upper levels split, the gap regions on the quarters, and unit reset trees
=================================================================================================

Release 1.4's tree (s9) met the clock limits with 4.275 ns of insertion delay, 0.453 ns of skew and 0.394 ns of tree slew at the slow corner, against the aims of 4.2 ns and 0.36 ns. Its slowest nets were above the columns. One inverter at each half's centre drove three quarter inverters over 693 and 844 um (0.371 and 0.393 ns at the quarter inputs), and one inverter at each quarter drove five or six column inverters (0.33 to 0.39 ns). The west half's centre inverter drove a single wire of 977 um. Every later stage started from those slews. All runs start from s9's placed database up to ``scan_stitch`` or ``detail_place``, with four layout threads (t46 and t49 with seven), and were read with the trunk check and the clock-tree check on the extracted final layout. t44 was built again with seven threads instead of four and gave the same figures.

Upper levels split (t41 to t45)
-------------------------------

t41 gives each half one inverter per quarter at the half's centre, and each quarter two inverters at its centre, one for the columns on either side. The west half's centre inverter moves halfway towards that half's centre, onto the root's own wire, so the root's net keeps its length. The upper nets came to 0.16 to 0.35 ns and the quarter outputs 0.27 ns earlier than on s9. The gap regions' quarter inverters were left as they were, on the half nets, and they became the latest branch. The ECO then found most groups more than 0.45 ns ahead of a gap group at 4.02 ns and added 1,562 delay cells, which gave 1,568 trunk exceptions and 21 pins over 0.40 ns at the delay cells' inputs.

.. code-block:: text

   clk_quarter_gap_1/Y   out 6.880 ns (fall)  slew 0.354   hpwl 682 um, three gap columns
   clk_quarter_0_west/Y  out 6.658 ns (fall)  slew 0.178
   eco: 1562 delay cells added, latest sink 4.009 ns

t42 lowered the taps' balance slew from 0.35 to 0.31 ns, and t43 kept every tap at clkinv_8. Neither cured the gap branch, and t43's second ECO round stopped on an extraction fault (three nets touching another net's metal). t44 hangs each gap region's column inverter from the quarter-side net of its nearest band column, like the north regions. Insertion fell to 3.847 ns with 0.482 ns of skew and 155 delay cells, but setup failed by 0.666 ns. The worst path was the arbiter's reset, recovery at the free map, through a chain of 35 buffers that the repairs had built on the unit's reset net of 926 loads (13.686 ns at the pin against 11.85 ns on s9). The next paths were lane paths launched through delay cells (-0.332 ns).

t45 took t44's finished layout through the ECO with the inner trunk nets sized up from 0.35 ns instead of 0.39 ns. The taps came within 0.36 ns, but the column-half nets into the taps it had sized up read 0.386 ns, and their drivers are already the largest inverter.

Unit reset trees (t46 to t49)
-----------------------------

t46 gives each unit reset net of 200 loads or more (the arbiter's 926 and the ranker's 1,179) a buf_16 at the centre of mass of the loads in each 200 um square. The arbiter's reset now reaches the free map through 7 repair buffers and a region buffer, 8.55 ns after the clock edge, with +4.44 ns of recovery slack, and setup in the flow is +0.138 ns. Its layout passed sign-off's ``clocks`` and ``electrical`` groups (``signoff run --only clocks,electrical``).

t47 and t48 took t46's finished layout through the ECO with the inner nets sized up from 0.35 ns, and t48 the clock-pin nets from 0.23 ns as well. The ECO sized up the taps and then added 277 delay cells, since the faster taps left more groups early, and rerouted every resized net. The exceptions rose to 465 and 314, and the register clock pins still read 150 ps at typical. t48 reached 0.363 ns of tree slew.

The review of the revision (``doc/design_review.rst``, C29 and C30) found that the unit's bypass mux drove every region buffer itself, over 1.1 to 1.3 mm. t49 adds a buffer for each 600 um column of regions and merges regions of under 20 loads into the nearest larger one. Its reset paths kept at least +1.38 ns of recovery slack, and it gave 144 exceptions and 143 ps at typical. But setup failed by 0.175 ns in the pair generator's mask loop, whose flops straddle the two halves of the tree below the root pair. The global route also read 13,227 tracks of overflow, so t49 was not taken.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion / skew / tree slew (slow)
     - Clock pins, typical
     - Trunk exceptions
     - Setup (flow)
   * - s9
     - release 1.4
     - 4.275 / 0.453 / 0.394 ns
     - 147 ps
     - 201 on 602 nets
     - +0.119 ns
   * - t41
     - halves and quarters split, west centre inverter moved
     - 4.022 / 0.498 / 0.421 ns (21 pins over 0.40)
     - 153 ps (9 pins over 150)
     - 1,568 on 1,993
     - -0.122 ns
   * - t42
     - t41, taps balanced within 0.31 ns
     - 4.015 / 0.505 / 0.390 ns
     - 144 ps
     - 2,381 on 1,912
     - -0.142 ns
   * - t43
     - t41, taps held at clkinv_8
     - not read (the second ECO round stopped on an extraction fault)
     - not read
     - not read
     - not read
   * - t44
     - t41, gap regions on the quarters
     - 3.847 / 0.482 / 0.387 ns
     - 144 ps
     - 209 on 584
     - -0.666 ns
   * - t45
     - t44, ECO sizes inner nets from 0.35 ns
     - 3.852 / 0.478 / 0.387 ns
     - 144 ps
     - 194 on 543
     - -0.717 ns
   * - t46
     - t44 with unit reset trees
     - 3.856 / 0.463 / 0.386 ns
     - 150 ps
     - 241 on 620
     - +0.138 ns
   * - t47
     - t46, ECO sizes inner nets from 0.35 ns
     - 3.878 / 0.470 / 0.391 ns
     - 150 ps
     - 465 on 711
     - +0.081 ns
   * - t48
     - t47, clock-pin nets from 0.23 ns
     - 3.881 / 0.473 / 0.363 ns
     - 150 ps
     - 314 on 711
     - +0.079 ns
   * - t49
     - t46 with a buffer per column of reset regions and small regions merged
     - 3.861 / 0.458 / 0.389 ns
     - 143 ps
     - 144 on 552
     - -0.175 ns
   * - t50
     - t46, clkbuf_8 delay cells in the ECO
     - 3.861 / 0.451 / 0.412 ns (11 pins over 0.40)
     - 150 ps
     - 424 on 620
     - +0.102 ns
   * - t51
     - t49 with the halves cut beside the mask registers' leaf cells
     - 3.907 / 0.483 / 0.386 ns
     - 148 ps
     - 964 on 1,322
     - -0.441 ns
   * - t52
     - t46, taps balanced within 0.31 ns, four taps per column-half inverter
     - 3.774 / 0.449 / 0.361 ns
     - 146 ps
     - 112 on 557
     - -0.366 ns

The flow takes t46's form. Against s9 it meets the insertion aim and keeps the skew aim, and it reads 0.386 ns of tree slew against the 0.36 ns aim, at a leaf-buffer input on a tap net. On t46 the trunk check's 237 classified exceptions are 93 at the ECO's 186 delay cells (clkbuf_4), 37 at the 208 taps that the balance made clkinv_4, 7 at the 129 clkinv_8 taps, 11 at leaf cells, 5 at the ``pclk`` root, 2 at a centre inverter and 82 pieces more than 1 um from any pin. The global route read 9,788 tracks of overflow (9,669 on s9), and across these runs it moved between 7,939 (t42) and 13,227 (t49) with no change to the routing settings.

t50 took t46's finished layout through the ECO with clkbuf_8 delay cells instead of clkbuf_4, since clkbuf_8 inputs carried under 2% of their trunk pins on release 1.3's tree (t25). The exceptions rose to 424 on the same 620 nets, and 11 delay-cell inputs read 0.412 ns, over the limit, since each clkbuf_8 input loads its tap net with 3.9 fF against 2.1 fF.

t51 tried to keep t49's failing loop within one half. It built t49's reset trees and cut the band into its two halves beside the leaf cells of the pair generator's mask registers instead of at the median, then each half into eight columns. Those leaf cells span 1,210 to 1,828 um, so the cut moved from the median to 1,210 um, the west half's columns came out lighter and earlier, and the ECO added 889 delay cells. A first form with all of the pair generator's leaf cells, which span 689 to 2,202 um, was stopped at the tree stage. It gave 964 exceptions on 1,322 trunk nets and -0.441 ns of setup. This is not in the flow.

t52 keeps t46's flow with two changes at the tree stage: the taps' balance slew is 0.31 ns, so fewer taps are made clkinv_4, and each column-half inverter drives four taps instead of eight, so the heavier taps do not overload the column-half nets as in t42 and t45. The ECO added 83 delay cells. It gave the best clock and trunk figures of these runs: 112 exceptions on 557 trunk nets, 0.361 ns of tree slew, 3.774 ns of insertion delay, 0.449 ns of skew and 146 ps at typical. But setup failed by 0.366 ns on one lane path (into ``gen_lane[3].u_lane.key6[4][1]``), with two more paths within 0.010 ns, and the global route read 11,625 tracks of overflow. A third ECO round run for setup alone on t52's layout took it only to -0.361 ns. t52 is not in the flow, and it is the starting point for the tree's next revision.

What was not done: the column-half nets that t45 and t47 overloaded were not split in the ECO.
