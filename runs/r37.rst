r37: blockages at the trunk pins, gates held at size, the west corner, and a partial hold
=========================================================================================

After r36 the trunk check still read 981 exceptions on release 1.2's layout. On its route stage (934 on 1,320 nets) the exceptions are 576 tapered met3 and met4 pieces and 358 ways into pins on met1 and met2, about 80% of whose wires and vias lie within 0.5 um of the cell outline. The most common pins are the outputs of the clkbuf_2 delay cells (91), the inputs of buf_4 cells (35) and the pins of sdlclkp_1 and sdlclkp_2 gates (48). A typical case is a delay cell whose output pin ends 0.12 um inside the cell's east edge: the router lands met1 on the pin, then takes the met2 track 0.23 um outside the cell for the vias to met2 and met3, although a met2 track runs 0.23 um inside it.

Each attempt below (r37k1 to r37p2 in the table of runs) reran the stages named from release 1.2's database (the build of rel12, whose stages this checkout repeats exactly) with four router threads, and the trunk check read a DEF written from the routed database. Detoured nets are signal nets whose routed length exceeds 1.3 times a Steiner estimate (the half perimeter, times 0.8 times the square root of the pin count where that is larger) by more than 100 um.

Attempts at the route stage
---------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Trunk exceptions (taper, wire, via, patch)
     - Detoured signal nets
   * - base
     - release 1.2's flow
     - 934 on 1,320 nets (576, 195, 149, 14)
     - 66, 14,020 um over the estimate
   * - K1
     - a ring of met1, via, met2 and via2 blockage from 0.07 to 0.57 um outside each of the 3,487 cells on the trunk, during the trunk's own pass
     - 886 (785, 75, 26, 0)
     - not read
   * - K2
     - K1, with the trunk held as special nets through the signal pass (r36's attempt c)
     - 473 (421, 44, 8, 0)
     - 88, 24,724 um
   * - D1
     - the trunk held through the signal pass, then the detoured nets unrouted and routed again with the trunk free
     - 510 (149, 195, 152, 14)
     - 82, 21,181 um, of which 43 and 14,253 um west of x = 300 um
   * - P1
     - the trunk held through the signal pass, except the nets with a pin west of x = 300 um (the west margin and 120 um beyond the north row's west end)
     - 799 (422, 203, 160, 14)
     - 58, 12,288 um, of which 23 and 6,056 um west of x = 300 um
   * - P2
     - P1 with the zone ending at x = 230 um
     - 803 (429, 204, 156, 14)
     - not read

Setup after the repairs on global routes is +0.286 ns in all of these, and the overflow 6,250, since they change only the detailed route.

The blockage ring did keep the ways into the pins inside the cells (101 against 344 wires and vias), but the trunk's own pass then wrote 1,195.5 um of its wire as taper (115.5 um in the base), since a met3 wire of twice the width could no longer leave the via stack within the rule. With the hold added (K2), the count fell to 473, against 511 for the hold alone.

D1 shows that the hold's extra detours stay where they are when the detoured nets are routed again without it: 76 nets were unrouted and 64 came back detoured. The detours of the base and of the hold lie where global routing already overflows, and the hold adds them in the west, where the APB nets, the ``pclk`` flops, the read port of the u queue's first SRAM (its 32 data pins face the west margin between y = 1,131 and 1,518 um) and the 64 entry gates of lane 0's x array meet the trunk. Global routing's tightest area is at that SRAM's south-west corner, (179.4, 993.6) to (207.0, 1,021.2) um, at 126% of what detailed routing can fill. Of the base's 934 exceptions, 381 lie on the 190 trunk nets west of x = 300 um, 209 of them on the inverter nets of the entry gates' subtrees.

P1 holds the trunk only outside that zone. The zone behaves as in the base, so the detours did not rise (58 nets against 66), and outside it the hold took the taper off the trunk.

Clock gates held at their size (G1)
-----------------------------------

The tree stage sizes every clock gate up to sdlclkp_4 ahead of the tree, and the tree builder then sizes each one for its subtree: release 1.2's layout has 52, 185 and 87 gates of sizes 4, 2 and 1. G1 set the gates ``dont_touch`` from before ``clock_tree_synthesis`` to the end of the route, so that all 324 stayed at sdlclkp_4.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - G1
   * - trunk nets, exceptions (route stage)
     - 1,320, 934
     - 1,678, 1,728
   * - ways into sdlclkp_4 pins outside the cells
     - 5
     - 151
   * - tree builder's skew and wire for ``clk``
     - 910 ps, 465 mm
     - 1,052 ps, 501 mm
   * - trunk nets driven by inv_4, by delay cells
     - 130, 112
     - 292, 200
   * - setup after the repairs on global routes
     - +0.286 ns
     - -0.577 ns
   * - global-route overflow
     - 6,250
     - 12,345

Below a gate that it may not size, the tree builder built a deeper subtree, so the hold added 358 trunk nets, and the larger gates' own pins gave 151 exceptions. The flow keeps the tree builder's sizes, and the tree stage's comment now says so.

Density cap at the west corner (O1, O2)
---------------------------------------

A placement blockage with a density cap over the band's west end, below the west margin, was meant to thin the cells at the corner where global routing overflows most (1,043 of the 6,627 tracks that its congestion report lists lie within x < 200 um and y = 800 to 1,200 um). O2 (40% over 250 x 150 um) gave 15,819 tracks of overflow and -9.640 ns of setup at global route: the first placement put the pair generator's v array 450 um further east (its box from x = 1,672 to 2,085 um against 1,219 to 1,737), and the channels of the south row overflowed. O1 (30% over 220 x 100 um) was stopped in global routing at about 13,700 tracks. A control run of the unchanged placement at four threads repeated release 1.2's 6,250 exactly, so the change itself moved the array.

The flow with the partial hold
------------------------------

P1 went into the flow, and the ECO was taken through four versions on its route. Each was judged on the flow's own report after the last ECO round (slow corner, extraction with the kit's rules) and on the trunk check of the final DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - ECO
     - Trunk check after the ECO
     - Slew over the limit after the ECO
   * - release 1.2 (s5)
     - two rounds, trunk free
     - 981 on 1,393 nets
     - ``u_apb_slave.prdata[30]`` at 0.75 ns, with 0.00 ns to spare
   * - r37p
     - r36's ECO, trunk held outside the west zone
     - 945 on 1,392 nets
     - data pins up to 1.29 ns (``load_slew45275/A``)
   * - r37q
     - release 1.2's ECO
     - 846 on 1,392 nets
     - one data pin at 0.85 ns, one gate output and the inverter behind it at 0.44 ns
   * - r37r
     - r37q, with gates over the limit sized up in the second round and a third round for what is left
     - stopped: the second round's route left three shorts after ten rounds, and extraction stopped on them
     - not read
   * - r37s
     - r37r, with a second router call where violations are left
     - 852 on 1,392 nets (457, 218, 165, 12)
     - none

The ECO's detours lie in the west zone, where the trunk is free. In r37q the second round buffered a net of the first round in the west margin, and the net from the first round's buffer (``load_slew44224``, 117 um above the south-west corner of the u queue's first SRAM) to the new one at that corner, a two-pin net of 120 um half perimeter, ran 1,218 um round through the margin between the core and the die's west edge. It left 0.85 ns at the new buffer's input. The gate ``gen_lane[1].u_lane.gen_x_entry[42].u_gate.u_cell`` (sdlclkp_2) read 0.44 ns at its output, into an inv_16 63.6 um away. In r37s the second round sized that gate up to sdlclkp_4, its route closed on a second call, and the third round repaired the two slew and load violations that were left (it also put one buffer beside an SRAM address pin). The flow's report then gave setup +0.229 ns and hold +0.090 ns, with no slew, load or fanout over its limit.

The clock-tree check on r37s, in a build of its own:

.. code-block:: text

   slow func clk: insertion delay 4.457 ns (limit 4.5), skew 0.529 ns (limit 0.6)
   slow func clk: 7088 tree pins, 26363 clock pins, worst slew 0.396 ns at clkbuf_3_1_0_clk_branch_east31592/A (limit 0.40)
   typical func clk: worst clock-pin slew 100 ps (limit 150 ps)

r37s went into the flow (commits ``7a2253b`` and ``9616be3``), and the whole sign-off run s7 from a clean checkout of ``9616be3`` repeated its layout byte for byte and gave ``SIGNOFF PASS`` (``runs/s7.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - s5 (release 1.2)
     - s7
   * - trunk check
     - 981 on 1,393 nets
     - 852 on 1,392 nets
   * - of which taper, wire, via, patch
     - 607, 204, 156, 14
     - 457, 218, 165, 12
   * - ``clk`` insertion, skew and worst tree slew, slow corner
     - 4.390 / 0.493 / 0.393 ns
     - 4.457 / 0.529 / 0.396 ns
   * - sign-off setup / hold
     - +0.366 / +0.087 ns
     - +0.301 / +0.086 ns
   * - late-only ageing setup
     - +0.241 ns
     - +0.176 ns
   * - global-route overflow
     - 6,250
     - 6,250

The taper that is left lies mostly in the west zone and on the nets that the ECO routes again. The trunk exceptions stay open, and so does the overflow, which no change here lowered.

Not run
-------

The route-stage attempts were judged on the trunk check, the detour count and the global-route figures only, with no extraction or clock-tree check. G1 was not taken past the route stage, and O1 and O2 not past global routing. r37p, r37q and r37r were judged on the flow's own report and the trunk check, with no clock-tree check or sign-off. The clock-tree check on r37s ran at every corner and mode in a build of its own, and again in s7.
