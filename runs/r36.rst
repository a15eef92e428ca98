r36: the trunk held through the signal route
============================================

On r35 the trunk check found 981 exceptions on 1,393 trunk nets, 607 of them tapered met3 and met4 wire. The router's log showed where the taper came from. The trunk's own routing pass wrote 115.5 um of trunk wire as taper, and the full route that followed wrote 1,944 um:

By the router's log, the trunk's own pass, ahead of 126,834 signal nets, left 115.5 um of wire on 33 nets at the default width near pins, and the full route afterwards 1,944.2 um on 76 nets.

The full route loads the trunk's wires but moves them to make way for signal nets, and a moved trunk wire near crowded pins keeps only the default width and spacing. Of the 650 tapered pieces outside the cells at the route stage, 206 lay more than 20 um from any pin of their net, most of them in the west margin (x 100 to 180 um, y 830 to 1,010 um), where the APB logic, the pclk flops and the gates of the lanes' entry arrays meet.

Attempts at the route stage
---------------------------

Each attempt below reran only the route stage, from r35's tree (``build/spf_former/cts.odb`` of s5) with four router threads, and the trunk check read a DEF written from the routed database. At four threads the unchanged flow gives exactly r34's route-stage count.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Trunk exceptions (taper, wire, via, patch)
     - Setup after the repairs on global routes
     - Overflow
   * - base
     - r35's flow
     - 934 on 1,320 nets (576, 195, 149, 14)
     - +0.286 ns
     - 6,250
   * - a
     - the full route without ``-first_nets`` for the trunk
     - 934, the same wires
     - +0.286 ns
     - 6,250
   * - b
     - the trunk nets ``dont_touch`` during the full route
     - 879 (1,776 um of taper in the full route)
     - +0.286 ns
     - 6,250
   * - c
     - the trunk nets marked special during the full route, so that the router routes round them and leaves them as they are
     - 511 (145, 196, 156, 14)
     - +0.286 ns
     - 6,250
   * - e, f
     - c, with the trunk pass keeping vias inside pins up to met2 (e) or met3 (f)
     - 525 in both (417 um of taper in the trunk pass)
     - +0.286 ns
     - 6,250
   * - g
     - c, with the clock gates ``dont_touch`` from the end of the tree to the end of the route
     - 505
     - +0.037 ns
     - 7,019
   * - h2
     - c, with clkbuf_4 as the tree stage's delay cell in place of clkbuf_2
     - 422
     - +0.058 ns
     - 12,670

In c the router's own check after the hold was taken off (``-check_only``) found no violation, and the trunk pass's 115.5 um of taper was all that was left. The tapered pieces fell from 576 to 145, and the rest of the exceptions, the ways into pins just outside the cells, stayed as they were: about 80% lie within 0.5 um of the cell outline, most at the outputs of the clkbuf_2 delay cells (79), the inputs of buf_4 cells and the pins of sdlclkp_1 and sdlclkp_2 gates.

Keeping vias inside the pins (e, f) moved taper into the trunk pass instead. In g the gates' sizes did not change at all, since the tree builder itself had already sized 272 of the 324 gates down from sdlclkp_4 (the final DEF holds 52, 185 and 87 of sizes 4, 2 and 1 either way), but holding them through the repairs lost 0.25 ns of setup. The clkbuf_4 delay cells of h2 left fewer ways into pins outside the cells, but the tree builder's result changed throughout, and the overflow doubled. Only c was taken further.

The flow with the trunk held
----------------------------

c went into the flow (commits ``e6274e9``, ``005f2cd`` and ``bddf017``): the route stage's full route, and the ECO's, held every trunk net that had wires as a special net. The ECO needed three changes before it closed.

- A pass of its own for the trunk nets whose pins the ECO changed stopped on pins without a way in: the signal nets, held for that pass, already covered the ways into the moved pins. Those nets were routed with the signal nets instead.
- With the trunk held, the ECO's route left four shorts between signal nets in the west margin (x 136 to 155 um, y 987 to 999 um), which ``finish_route`` did not mend, and extraction stopped on them. The router then counted what was left once the hold was off, and routed once more with the trunk free to move, which closed the route.
- The first round sized the root inverter below two x-array entry gates of lane 1 from inv_8 to inv_16, and rerouted its input net among the signal nets. The gates, which the tree builder had left at sdlclkp_2, then read 0.426 and 0.403 ns at their outputs, and the subtree behind them 4.519 ns of insertion delay. The second round then sized up each gate whose output passed the tree's limit on the first round's wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - r35 (s5)
     - r36
   * - trunk check after the ECO
     - 981 on 1,393 nets
     - 753 on 1,393 nets
   * - of which taper, wire, via, patch
     - 607, 204, 156, 14
     - 302, 245, 190, 16
   * - trunk check at finish, before the ECO
     - 934 on 1,320 nets
     - 511 on 1,320 nets
   * - ``clk`` insertion, skew and worst tree slew, slow corner
     - 4.390 / 0.493 / 0.393 ns
     - 4.488 / 0.537 / 0.397 ns
   * - register clock pins at typical
     - 101 ps
     - 101 ps
   * - setup / hold after the ECO, the flow's extraction
     - +0.231 / +0.090 ns
     - +0.180 / +0.091 ns
   * - data pins over 0.75 ns after the ECO, the flow's extraction
     - 1 at 0.75 ns
     - 8, up to 1.85 ns
   * - global-route overflow
     - 6,250
     - 6,250

The whole sign-off run s6 of ``bddf017`` (``runs/s6.rst``) failed ``electrical`` on a two-pin net of the ECO's second round, from ``load_slew45324`` at x 162 um to ``load_slew45325`` at x 252 um in the west margin, which the router had taken west to the die's edge and back on met3 and met4: 1.814 ns and 231.9 fF at the slow corner. The flow's own report showed the same, and already at finish the held route had left data pins at up to 1.91 ns (91 report lines over a limit, against 49 on r35). With the trunk fixed in place, the west margin, which the APB logic, the ``pclk`` flops, the gates of the entry arrays and the trunk's branches already crowd, has no room left for the data nets' ways round it.

An ECO that routes without the hold (r36n), on r36's finished layout, left 825 trunk exceptions and 15 data pins over the limit, up to 1.88 ns, in the flow's own report, since the detours of the held route stayed where the ECO did not touch them. The flow therefore went back to release 1.2's route and ECO (commits ``edc0336`` and ``20a559f``), and the trunk check stays at 981 exceptions.

The presetn reset select as a cell of its own (p1)
--------------------------------------------------

The ``presetn`` crossing entry rests on synthesis having merged the bridge's reset select (``test_mode ? presetn : clk_running``) into an ``a222oi`` of the APB slave's logic, where case analysis on ``test_mode`` no longer blocks ``presetn``. p1 put each of the bridge's two selects into a wrapper, ``spf_reset_select``, that instantiates one ``sky130_fd_sc_hd__mux2_2``, held in synthesis like the clock gates, and took the entry out of the sign-off configuration. It was made from commit ``ce2f1d0`` in a build of its own and not committed.

- Both mux cells came through synthesis and layout. The layout's repairs sized them to ``mux2_4`` and ``mux2_1``.
- Synthesis gave 93,203 cells against 93,670. The netlist changed well beyond the two cells, and the same synthesis without the hold gave the same netlist, so the cell itself moved it.
- The first placement put the pair generator at the west edge (its median x at 251 um against 1,426 um). The box that ``flow/place.tcl`` derives for the v array's second pass then reached past the die, and the flow stopped with an error.
- With the box clipped to the core (a scratch copy of the stage), global routing overflowed by 8,639 tracks, the estimate after the repairs gave -1.305 ns of setup, detailed routing left 300 violations around the v array in the west margin (x 490 to 527, y 599 to 639 um), and extraction stopped on them.
- On a DEF of that unfinished layout, sign-off's ``crossings`` passed 7 of 7 items without the entry, and ``rtl`` and ``equiv`` passed. The bench and the lock, design and bench groups of sign-off passed on the new RTL, and the equivalence check of CI proved the placed netlist equal to the RTL.

So the wrapper does what the entry's reason asks, but this netlist does not lay out in the floorplan, and the entry stays with its reason. The unclipped box was a fault of the flow that only this netlist showed: the box is now clipped to the core (a no-op on the netlist of main).

Not run
-------

The attempts a to h2 were judged at the route stage only, with no ECO, extraction or clock-tree check. r36's clock-tree figures come from the clock-tree check at the slow corner in both modes and at the typical and fast corners in the func mode, in a build of its own. The ECO without the hold was judged on the flow's own report and the trunk check only. p1 was not taken through the ECO, the clock-tree check or sign-off beyond the groups named above.
