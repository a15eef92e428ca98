e1 to e4: the ECO again on s13's finished layout
=================================================

s13 failed sign-off on shift-mode removal at the ``pclk`` reset synchronizer and on the register clock pins at typical, and the project's clock-tree and late-only checks failed on its skew, its late-only setup in func mode and its late-only hold in shift mode (``runs/s13.rst``). All of these come after routing, so each trial here copies s13's build folder and runs the ECO again from the finished layout, whose placement, tree and route are s13's. The first round starts from ``finish.odb`` each time, so the trials differ only in the ECO. Seven layout threads; the sign-off figures come from ``signoff run --only slack,clocks`` with an output folder of its own, and the late-only figures from ``scripts/check_aged_timing.tcl`` on that run's parasitics.

Removal in shift mode (e1)
--------------------------

The late-only round of the ECO read the functional constraints only (design review D6), and the timer leaves recovery and removal out unless they are switched on. e1 ran that round once more on s13's final layout, with the shift constraints, ``test_mode`` held at 1 and removal timed:

.. code-block:: text

   eco: late-only hold and removal in shift mode -0.219 ns against the margin of 0.050 ns
   6 endpoints under the margin, worst u_pclk_reset_sync.u_sync.stage1/RESET_B
   after the repair: 1 cell sized up, 1 hold buffer, late-only hold +0.180 ns, 4 nets routed again, 0 router violations

Sign-off's ``slack`` group then passed every item. Removal in shift mode had read -0.140, -0.080 and -0.053 ns at the slow, typical and fast corners. The two buffers that round 1 puts ahead of the synchronizer's reset pins stay, since they are not enough on their own.

The clock pins at typical (e2)
------------------------------

The ECO sizes up the driver of a net into clock pins whose slew at the slow corner passes a limit, which stood at 0.24 ns from the ratio of about 0.6 between the typical and slow corners. On s13 the pin over 150 ps sat behind ``clk_leaf_91`` at 0.2385 ns, a ratio of 0.636, so e2 sizes from 0.23 ns, with the late-only round in both modes. Round 1 sized 13 leaf buffers instead of 9, and the clock pins read 149 ps at typical on the flow's extraction. The rest stayed as on s13: the latest group at 3.836 ns, 1,013 delay cells, skew 0.659 ns, and 1,184 trunk exceptions on 1,471 nets.

The latest taps (e3, e4)
------------------------

On s13's extracted arrivals the latest groups all hang from the east strip's north region, ``clk_column_north_6``: 119 leaf groups with a median of 3.729 ns and a last one of 3.836 ns, against 3.37 ns for most of the band. The column inverter stands on the band's centre line and drives its region inverters about 730 um up the strip, and the five latest groups sit under one clkinv_4 tap, ``clk_tap_313``. Every group that starts more than 0.45 ns ahead of the latest sink takes a delay cell, so that one region put delay cells ahead of about a thousand groups, which sat just under the line. After routing, the groups with new delay cells also came up to 0.039 ns later than their estimates, ``gen_lane[1]``'s x-array gates at 3.875 ns.

e3 sizes up, once, each tap ahead of a group within 0.06 ns of the latest sink, before the delay cells, and a delay cell must keep its group 0.05 ns ahead of the latest sink. Four taps took the next size (``clk_tap_313`` to clkinv_8, three clkinv_8 taps to clkinv_16), the latest sink came to 3.787 ns, and the ECO added 605 delay cells. e4 repeats the sizing up to three times on the new arrivals: 17 taps in the east strip and in column 15, the latest sink at 3.757 ns, and 399 delay cells. After e4 the latest groups are under clkinv_16 taps in the east strip and under a clkinv_8 tap in column 15.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - s13
     - e2
     - e3
     - e4
   * - delay cells (round 1)
     - 1,013
     - 1,013
     - 605
     - 399
   * - insertion / skew, slow, own check
     - 3.875 / 0.656 ns (FAIL)
     - 3.879 / 0.659 ns (FAIL)
     - 3.793 / 0.564 ns
     - 3.751 / 0.517 ns
   * - worst tree slew, slow
     - 0.356 ns
     - 0.356 ns
     - 0.367 ns
     - 0.369 ns
   * - register clock pins, typical, own check / sign-off
     - 148 / 151.74 ps
     - 149 ps / not run
     - 146 ps / passed
     - 145 / 141.53 ps
   * - trunk exceptions
     - 1,232 on 1,471 nets
     - 1,184 on 1,471
     - 814 on 1,063
     - 508 on 857
   * - setup, flow's extraction, after the ECO
     - -0.083 ns
     - -0.080 ns
     - -0.039 ns
     - -0.095 ns
   * - setup, sign-off, aged corner
     - +0.048 ns
     - not run
     - +0.0475 ns
     - +0.071 ns
   * - removal in shift mode, sign-off, ss / tt / ff
     - -0.140 / -0.080 / -0.053 ns
     - not run
     - passed
     - +0.278 / +0.121 / +0.081 ns
   * - late-only, func setup / hold
     - -0.044 / +0.301 ns
     - not run
     - +0.015 / +0.300 ns
     - +0.008 / +0.300 ns
   * - late-only, shift hold and removal
     - -0.216 ns
     - not run
     - +0.180 ns
     - +0.180 ns

In e3 and e4 sign-off's ``slack`` and ``clocks`` groups failed only on their pending rows, which no item filled any more: ``nothing fails under the pending row``. Sign-off's own skew figure on e4 is 0.503 ns. The router reported 0 violations after every round of e2 to e4.

e4's ECO is commit ``2d96613`` (flow) and ``e747ee7`` (the make include), with the pending rows cut to what e4 leaves.

Open and not run
----------------

These trials ran the ``slack`` and ``clocks`` groups only. The other checks, the trunk among them, come from the whole run of the commit (``runs/s14.rst``). The late-only setup in func mode is still the x link's input to its ready register, and its margin on e4 is 8 ps. The latest groups now sit under the largest taps, so a further gain needs the east strip's region built differently in the tree stage: its column inverter on the band's centre line drives 730 um of wire.
