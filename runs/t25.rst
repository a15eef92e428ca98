t25 to t40: the trunk's ways into pins, and the clock tree placed by script closed at the clock limits
======================================================================================================

Release 1.3's tree left 852 trunk exceptions, and the tree placed by script of t21 missed skew, tree slew and the typical clock-pin slew. This record covers two lines of work. The first (t25 to t28) probed where the router leaves the trunk rule on release 1.3's tree and tried to cure it there. The second (t29 to t39) rebuilt t21 and fixed its three misses at their causes. t37 met every clock limit at every corner and mode with 204 trunk exceptions on 602 trunk nets, and its flow is commit ``f42387a``. All runs start from release 1.3's placed database (s7, the same netlist and stages up to ``detail_place``), with four to seven router threads, and were read with the trunk check and the clock-tree check on the extracted final layout.

Where the router leaves the rule (t25 to t28)
---------------------------------------------

The trunk pass alone, on release 1.3's tree, already leaves 511 exceptions on 1,320 trunk nets (t25). The signal route adds about 280 tapered pieces on the nets that it leaves free in the west zone, and the ECO about 50 more, which gives s7's 852. Of the 511, 113 lie more than 1 um from any pin of the net, and 91 of those lie within 0.7 um of a met4 strap pair of the power grid, where the grid's met3 via pads stand at every row edge. The rest are ways into pins. By cell, the delay cells (clkbuf_2, 1.84 um wide, with input and output both on the trunk) carry 111 on 112 cells, and buf_4, inv_4, inv_6, inv_8 and the sdlclkp_1 and sdlclkp_2 gates carry 13 to 40% of their trunk pins, against under 2% at the inputs of buf_6, buf_12 and clkbuf_8 leaf buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk exceptions
   * - t25a
     - release 1.3's tree, trunk pass alone
     - 511 on 1,320 nets
   * - t25b
     - the trunk pass with vias kept inside pins from li1 to met3
     - 525
   * - t25c
     - the trunk pass with wires off the tracks
     - 511 (the router's wires are already 98.6% off the tracks, by its own count)
   * - t25d
     - met3 tracks moved by half a pitch, so that one lies on each row's centre (on t26b's tree)
     - 321 against 319
   * - t26a
     - the tree builder given buf_6 and larger buffers and inverters of size 8 and up only, buf_6 delay cells, and buf_8 in the ECO
     - 402 on 1,423 (trunk pass)
   * - t26b
     - t26a with every gate that drives a trunk net at sdlclkp_4
     - 319 on 1,425 (trunk pass)
   * - t26c
     - t26a with a site of padding beside every tree cell
     - 435 (trunk pass)
   * - t26d
     - t26b without inv_8 and inv_12
     - 367 on 1,604 (trunk pass)
   * - t27
     - t26b through the route and the ECO
     - 1,004 on 1,606 nets, 608 at the route
   * - t28
     - t27 with the trunk held in the whole signal route
     - 810 on 1,621
   * - t28a
     - via stacks from each trunk pin to met3, drawn as the net's wires ahead of the trunk pass
     - 521: the router took the stacks up and routed the nets anew
   * - t28b
     - the same stacks as special wires of the nets
     - the router found no way into 150 pins; on single-pin cells only, 4,012 violations

Wider tree cells cut the trunk pass's exceptions from 511 to 319 (t26b), but the tree builder's tree came out 0.18 ns later at its latest sink, the ECO added 181 delay cells, and t27 ended with 1,004 exceptions, 4.540 ns of insertion delay (over 4.5) and 16 tree pins at 0.413 ns. Holding the trunk everywhere (t28) cut the exceptions to 810, with setup at -0.373 ns against -0.355 ns on t27 and 4.591 ns of insertion delay. The router keeps no way into a pin that it did not draw itself, and its taper near the pins cannot be turned off. This line was therefore left for the tree placed by script, which has about a third as many trunk nets, nearly all of them between wide inverters and leaf cells.

The tree placed by script (t29 to t39)
--------------------------------------

t29 is t21 built again from the same inputs, and it gave t21's figures exactly. Its leaf groups were read at the slow corner on the extracted layout, group by group. The latest groups lie in the upper halves of the west column and of the columns below the north channels, whose column-half nets run up to 700 um into a channel and read 0.420 ns at their taps. The earliest are copies of gates with one to three flops, most of them in the south gaps' branch, 0.60 ns ahead of the latest. The 11 clock pins over 150 ps at typical lie behind leaf buffers that the balance had made clkbuf_2, several with an SRAM clock pin (6.9 fF) in their group, which read 0.26 ns at the slow corner after extraction against 0.22 ns on estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slow corner: insertion / skew / worst tree slew
     - Typical clock pins
     - Trunk exceptions
     - Setup / hold
   * - t29
     - t21 built again
     - 4.334 / 0.604 / 0.420 ns (9 pins)
     - 161 ps (11 pins)
     - 100 on 419
     - +0.148 / +0.110
   * - t30
     - leaf cells above the band in seven north regions (five channels, the west margin and the east strip), each a column of its own, hung from one driver per half
     - 4.487 / 0.761 / 0.486 ns (15 pins)
     - 161 ps (28 pins)
     - 360 on 1,131
     - -0.541 / +0.102
   * - t31
     - t30 with each north region hung from the nearest quarter
     - 4.276 / 0.630 / 0.394 ns
     - 161 ps (13 pins)
     - 132 on 453
     - +0.078 / +0.105
   * - t32
     - t29 with early leaf buffers made delay buffers (clkdlybuf4s15_2 or clkdlybuf4s25_2) in place
     - 4.347 / 0.671 / 0.409 ns (18 pins)
     - 170 ps (20 pins)
     - 187 on 646
     - -0.373 / +0.100
   * - t33
     - t31 with each gap and north region hung from a band column as a third part of it
     - 4.333 / 0.705 / 0.422 ns (23 pins)
     - 161 ps (18 pins)
     - 353 on 721
     - -0.157 / +0.103
   * - t34
     - t31 with the ECO sizing up leaf cells over 0.24 ns (0.27 before)
     - 4.274 / 0.629 / 0.394 ns
     - 143 ps
     - 142 on 454
     - +0.069 / +0.105
   * - t35
     - t34 with leaf groups of one or two pins merged into a group up to 122 um away
     - 4.294 / 0.621 / 0.389 ns
     - 156 ps (17 pins)
     - 122 on 462
     - -0.057 / +0.105
   * - t36
     - t35 with the column and column-half drivers balanced by size as well
     - 4.286 / 0.694 / 0.395 ns
     - 147 ps
     - 134 on 473
     - +0.433 / +0.106
   * - t37
     - t34 with the ECO's delay cells ahead of early gate copies as well as leaf buffers (commit ``f42387a``)
     - 4.275 / 0.454 / 0.394 ns
     - 147 ps
     - 204 on 602
     - +0.069 / +0.105
   * - t38
     - t37 with buf_6 as the ECO's delay cell
     - 4.275 / 0.448 / 0.396 ns
     - 144 ps
     - 223 on 609
     - +0.069 / +0.105
   * - t39
     - t37 with the ECO's new trunk nets routed in a pass of their own
     - the ECO's route stopped: no way into 13 delay-cell pins among the routed signal nets
     - not run
     - not run
     - not run

The north regions on their own drivers (t30) made a 1 mm net of four loads in the west half, at 0.486 ns. Hung from the quarters (t31), the tree slew came within the limit, with the quarter nets at 0.33 to 0.39 ns and the half nets at 0.37 and 0.39 ns, and the column halves no longer reach into a channel. A gap or north region on a band column (t33) made its host column late and the ECO added 310 delay cells, as the review had found for the gaps (C10). Early leaf buffers made delay buffers in place (t32) kept too few within the leaf slew limit, and merging light groups (t35) gave heavier groups over 150 ps at typical. The column-level balance (t36) worked on estimates that the extracted tree did not follow.

Two changes closed the tree. The ECO sizes up any leaf cell whose clock pins read over 0.24 ns at the slow corner, since the typical corner reads about 0.6 of that, which brought the typical clock pins to 143 ps (t34). The ECO's balance on the extracted arrivals had served leaf buffers only, and the earliest groups were gate copies. With delay cells ahead of gate copies as well (t37), it added 177 delay cells and the skew fell from 0.629 to 0.454 ns. Each delay cell adds a trunk net, so the exceptions rose from 142 to 204 (127 tapered pieces, 44 wires and 31 vias off met3 and met4, and 2 patches). By place, 56 lie at the delay cells' pins, 23 at leaf-buffer inputs and 23 at taps that the balance made clkinv_4, and 66 are pieces more than 1 um from any pin of their net, half of them beside the grid's met4 straps.

t37 at every corner and mode (own clock-tree check on the extracted layout):

.. code-block:: text

   slow func clk: insertion delay 4.275 ns (limit 4.5), skew 0.454 ns (limit 0.6), worst slew 0.394 ns at clk_quarter_3/A
   typical func clk: worst clock-pin slew 147 ps (limit 150 ps)
   PASS clock tree at slow func, typical func, fast func, slow shift, typical shift and fast shift
   equivalence (paired registers, cloned gates, gates as enables): EQUIVALENT (exit 0), 44 s, 2.7 GB

Global-route overflow is 9,669 tracks (6,250 on s7): 4,536 on met2, 3,405 on met1, 1,319 on met3 and 409 on met4. By the congestion report, the middle band carries 6,825 (4,516 on s7), the south row 765 (426), the 40 um under the north row 1,047 (831) and the north row 871 (854). The tree adds about 4,500 cells in the band and the south channel. Detailed routing ended with no violations on every run.

The slew margin of the ECO (t40)
--------------------------------

The whole sign-off run s8 of ``f42387a`` (``runs/s8.rst``), whose layout equals t37, failed ``electrical`` on one pin: sign-off read 0.752 ns at the scan input of ``gen_lane[0].u_lane.origin3[0][10]``, at the end of a 440 um net from an inv_4 in the south channel, where the flow's timer read 0.649 ns. Sign-off's extraction put 0.172 pF on that net and the flow's 0.148 pF. In t40 the ECO's second and third rounds repair the data nets with 15% of the limit in hand (``repair_design -slew_margin 15 -spare_tight_limits``), so that the clock paths' 0.40 ns and the SRAM pins' limits keep no margin. On s8's finished layout the ECO then put in 11 buffers, the flow's timer read 2 pins over 0.64 ns (both at 0.74 to 0.75 ns, at ECO buffers that sign-off had passed), and ``signoff run --only electrical`` gave 19 of 19 items. The clock figures stayed (4.275 ns, 0.453 ns, 0.394 ns, 147 ps), setup rose to +0.119 ns, and the trunk check read 201 exceptions. Its flow is commit ``db7cff4``.

Not run
-------

The sign-off command, the views and the scan shift test were not run on t25 to t40, except ``electrical`` on t40. The clock-tree check ran in the shift mode and at the fast corner on t37 only. The trunk-pass runs (t25, t26) did not reach timing.
