r34: the trunk rule in the layout's own list, and the clock balanced again in the ECO
=====================================================================================

r34 is the layout of commit ``41e8ccd`` through ``finish``, and its ECO attempts end with that of ``3b97829``. It starts from release 1.0's tree (the tree builder below six branch drivers) with three changes in the layout:

- The layout's trunk list follows the specification's definition, so the 61 nets into the clock gates get the non-default rule and the trunk's routing pass like the nets into buffers.
- The 93 ``pclk`` flops are placed beside the APB pins before the repairs, as in the scripted tree's runs.
- The tree builder's cell list leaves out size 2. On r33 the north-west branch had clkbuf_2 and inv_2 cells at its fourth and fifth levels, 0.34 ns of slew after them, and the router tapered into their pins.

At finish
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - r33 (release 1.0's flow)
     - r34
   * - trunk check
     - 1,994 exceptions on 1,442 nets
     - 934 on 1,320 nets
   * - of which on the nets into gates
     - 1,452 on 67 nets
     - 93 on 61 nets
   * - ``clk`` insertion delay, slow corner
     - 4.603 ns
     - 4.334 ns
   * - ``clk`` skew, slow corner, SRAM clock pins included
     - 0.649 ns
     - 0.638 ns
   * - ``clk`` tree pins over 0.40 ns, slow corner
     - 24, up to 0.481 ns
     - 11, up to 0.482 ns
   * - ``pclk`` insertion delay and worst tree slew
     - 1.620 ns, 0.438 ns
     - 0.942 ns, 0.259 ns
   * - register clock pins at typical
     - 117 ps
     - 101 ps
   * - setup / hold
     - +0.087 / +0.051 ns
     - +0.243 / +0.056 ns
   * - global-route overflow
     - 5,425 tracks
     - 6,250 tracks

The remaining trunk exceptions of r34 are 412 tapered wires on met3 and 164 on met4, 108 met2 and 87 met1 wires, 92 M2M3 and 57 M1M2 vias outside the cells, and 14 patches. Tapers lie a median of about 31 um from the nearest pin on the nets into inv_4 and inv_8 cells, and within 1 um of the sdlclkp_2 clock pins. The tree stage gives every gate sdlclkp_4, but the repairs after it size most of them down again: the final DEF holds 52 sdlclkp_4, 185 sdlclkp_2 and 87 sdlclkp_1 (111, 163 and 50 on r33). This was found only in this run, and the gates are not yet held at their size.

The tree builder's own report gives 2,687 to 3,597 ps of latency (910 ps of skew on estimates, against 702 ps on r33) and the balance step adds 112 delay cells (56 on r33). Extracted, the leaf groups start between 3.696 ns and 4.334 ns, and most early groups lie in the south-west and north-west branches, whose delay cells were chosen on estimates. The earliest sink is a queue SRAM's clock pin.

Overflow rose by 825 tracks over r33. The 61 nets into the gates now carry about 11,800 um of double-width, double-spaced wire on met3 and met4. The rise is mostly on met2 and met1 in the middle band (3,323 and 1,787 tracks of the 6,250).

The ECO attempts
----------------

The tree builder balances on estimated wires, and the extracted groups spread again. The ECO therefore balances the leaf groups once more on the arrivals of the finished layout's parasitics. Each attempt below starts from r34's finished database. e and f are the layouts r34e and r34f in the table of runs.

.. list-table::
   :header-rows: 1

   * - ECO
     - Change
     - ``clk`` insertion / skew / tree pins over 0.40 ns (slow corner)
     - Setup / hold
     - Trunk check
   * - a
     - delay cells removed from groups later than every group without one, then added ahead of groups that start over 0.45 ns ahead of the latest sink, then the tree sized up (31 cells added)
     - 4.389 / 0.663 / 2 at 0.444 ns
     - +0.250 / +0.090
     - 962 on 1,351
   * - b
     - a, with the largest cells that still miss moved to the middle of their one wire before the balance
     - stopped: the timer read the old parasitics on the moved cells' nets, put the latest sink at 4.748 ns and added 2,866 delay cells
     - not read
     - not read
   * - c
     - the tree sized up first, then the balance (80 cells added)
     - 4.387 / 0.469 / 2 at 0.444 ns
     - +0.250 / +0.090
     - 1,034 on 1,400
   * - d
     - c, and both largest cells without a larger size moved to the middle of their wire after the repairs
     - 4.482 / 0.559 / none (0.396 ns)
     - -0.163 / +0.090
     - 1,072 on 1,400
   * - e
     - c, and only a cell past 0.40 ns itself moved (commit ``012aece``)
     - 4.388 / 0.471 / 2 at 0.401 ns
     - +0.252 / +0.090
     - 1,020 on 1,400
   * - f
     - e, with each new delay cell a clkbuf_4, timed where it stands and taken out again if it would make its group the latest (commit ``3b97829``, 73 cells added)
     - 4.390 / 0.493 / none (0.393 ns)
     - +0.236 / +0.090
     - 977 on 1,393

In a, the size-up that followed the balance gave the north-west branch's first inverter the next size (clkinv_8 to clkinv_16, at 0.396 ns), and that branch's pair generator flops came 0.16 ns earlier than the balance had seen. Sizing first (c) kept the balance on the final sizes, and the skew fell to 0.469 ns.

The two pins at 0.444 ns in a and c are the ends of one net, ``clknet_3_2_0__000772_``, where an inv_16 drives 1,240 um of wire from lane 1 to the part of lane 1's pipeline that sits beside the ranker. No larger inverter exists. Moving that inverter to the middle of its wire brings it under the limit. In d the east branch's second-level inverter moved too (at 0.393 ns, under the limit), which shifted every sink below it, and setup fell to -0.163 ns, so only a cell that misses the limit itself moves (e).

In e the last two pins over 0.40 ns are one of the ECO's own delay cells (clkbuf_2, 0.401 ns) and the clkinv_16 leaf buffer that it drives 5 um away. A clkbuf_2 ahead of the largest leaf inverters is too weak. In f the ECO's delay cells are clkbuf_4. Their delay is not that of the tree stage's clkbuf_2 cells, so each new cell is timed in place, and one that would make its group the latest is taken out again. f passes the clock-tree check at the slow, typical and fast corners in both modes.

.. code-block:: text

   slow func clk: 7090 tree pins, 26363 clock pins, worst slew 0.393 ns at clkbuf_3_1_0_clk_branch_east31592/A (limit 0.40)
   slow func clk: insertion delay 4.390 ns (limit 4.5), skew 0.493 ns (limit 0.6)
   typical func clk: worst clock-pin slew 101 ps (limit 150 ps)
   PASS clock tree at slow func

In every attempt the removal step found no group later than the latest group without a delay cell, so on r34 it removed none. It was written for r33, where two north-west groups behind one delay cell each ran 0.15 ns past every other group.

Detailed routing after the ECO ended with 0 violations and 0 antenna violations in every measured attempt. The clock-tree check ran at the slow corner in both modes and at typical in the func mode. The fast corner and sign-off were not run on these layouts. The clock-tree check ran on f at every corner in both modes, and on the other attempts at the slow corner in both modes and at typical in the func mode. The fast corner and sign-off were not run on a to e.

Data slew at sign-off
---------------------

The release candidate run rel11a (``make signoff`` from a clean checkout of ``012aece``, whose layout equals r34e line for line) failed sign-off's ``electrical`` check on five data pins at the slow corner, and passed every other check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 445 s
         fail slew/func/ss_100C_1v60_aged: 5 pins over; worst load_slew45254/A 0.923 ns (at most 0.75), load_slew44246/X 0.8879 ns (at most 0.75)
   SIGNOFF FAIL spf_former (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The five pins are ``load_slew45254/A``, ``load_slew44246/X``, ``antbuf43734/A``, ``input73/X`` and ``u_apb_slave.prdata[5]`` at D. The flow's own timer reads the first two at 0.944 and 0.912 ns after the ECO's second round, and the other three at 0.72 to 0.73 ns, which sign-off's extraction reads up to 6% higher. The worst nets are chains of slew and rebuffering buffers in the west margin beside the north row (x 150 to 240 um, y 870 to 1,190 um), inserted by the ECO's second round and routed after it round the crowded margin. ECO round 1 also inserts 799 hold buffers on r34, after the balance has moved the clock arrivals.

Three attempts, each from r34's finished database:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Data pins over 0.75 ns in the flow's final timing
     - Setup / hold
   * - r34f
     - none (commit ``3b97829``)
     - 1, ``u_apb_slave.prdata[30]`` at 0.76 ns
     - +0.236 / +0.090
   * - e3
     - the second round repairs with 10% of the limit in hand
     - 10, up to 1.07 ns: it inserted 29 buffers and 339 hold buffers, whose new wires detoured through the west margin
     - +0.239 / +0.090
   * - e4
     - the ``pclk`` flops left to the placer, as in release 1.0
     - clock check fails again (insertion 4.552 ns, 10 tree pins at 0.458 ns), and setup -0.618 ns, so the data pins were not read
     - -0.618 / +0.084
   * - e5
     - r34f with a third round that repairs with 8% in hand
     - 3, up to 1.18 ns: 19 new buffers, two of them routed round the margin
     - +0.240 / +0.090

Every new round of repair in the west margin adds buffers whose own wires detour round the margin, so the violations move rather than go. The cause is the margin's congestion, which the floorplan and the placement of the APB, reset and scan logic set. Sign-off was not run on e3 to e5.

After the release run rel11, whose layout is r34f, the one failing net was the ``scan_in[6]`` input net. Its input buffer is a clkdlybuf4s25_2 delay cell, chosen by the hold repair, and it drives 457 um up the west edge to an antenna buffer. In e6 (commit ``a4dcb15``, layout r35) the ECO's second round puts a buf_4 after every input buffer whose net passes 0.65 ns of slew in the flow's timing, next to that input buffer. On r34f's database this inserted one buffer, after ``input73`` (0.721 ns). Sign-off's ``electrical`` and ``slack`` checks, run alone on e6 (``--only electrical,slack``), then passed every slew item and 48 of 48 slack items, and the flow's final timing gives setup +0.231 ns and hold +0.090 ns. The whole sign-off of that flow is the run s5 (``runs/s5.rst``).
