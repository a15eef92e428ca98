Space-point former integration
==============================

The space-point former (``spf_former``) is delivered to the chip as a hard block on sky130hd. It is one flat level of 94,195 synthesized cells, the 12 SRAM macros among them, with signals on met1 to met4 and its power grid on met4 and met5. This manual gives what the top level needs to place, power, clock, connect and time the block. The function behind the ports is given in the interface specification, and the architecture in the design specification.

The delivered layout is that of s19, the whole sign-off run from a clean checkout of commit ``30c4012`` (``runs/e12.rst``), which gave ``SIGNOFF PASS``. It carries the lead limit that keeps each link's position over ``rst_n`` alone. It is not signed off, since the project's skew and trunk checks fail on it and global routing leaves overflow, as listed under Open items. Its clock tree is placed by script (see the design specification), and its floorplan, pins and scan chains are those of release 1.3. Figures that the layout cannot change (outline, pins, chains) come from release 1.1's run rel11 and still hold. The views were built from s19's layout and passed ``make accept-views``. Every figure names the run or views that it comes from, and the runs are listed in Layout runs.

Views
-----

``make views`` writes every view from the final layout into ``views/`` below the layout folder (``build/spf_former/views``). The views are built files and are not kept in the repository. ``make accept-views`` then reads them as the chip would (see Checking the views).

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``spf_former.gds``
     - merged layout with the standard cells and SRAMs. The top cell is ``spf_former``. The file also holds unused library cells as further top cells, so the chip's merge must name ``spf_former``.
   * - ``spf_former.lef``
     - abstract: size, signal pins with antenna areas, supply pins at the feed points, and obstructions
   * - ``spf_former_pins.txt``
     - every signal pin with its edge, layer, order along the edge and offset
   * - ``spf_former_<corner>.lib``
     - timing view at each corner, func mode
   * - ``spf_former_<corner>.spef``
     - extracted parasitics of the block at each corner
   * - ``spf_former.v``, ``spf_former_pg.v``
     - final netlist without and with supply pins
   * - ``spf_former_func.sdc``, ``spf_former_shift.sdc``
     - the block's constraints in each mode as the chip reads them

Outline and abutment
--------------------

The block is 3,300 x 1,728 um (rel11) with its origin at the lower left corner, and it is placed unrotated (R0). Its core lies 30 um inside the outline, and its power ring takes the outer 4 to 26 um. The LEF size equals the bounding box of the GDS top cell.

The south and east edges abut the analog bias block and the seal ring. They carry no pins and no feed points, so nothing of the chip needs to reach the block there. All signal pins are on the north and west edges, and the supply feeds are on the west and north edges.

Pins
----

North pins are on met2, 0.28 um wide and 2.0 um deep, at a pitch of 0.92 um. West pins are on met3, 2.0 um deep and 0.30 um high, at a pitch of 2.72 um. Every pin touches the outline. The pin file gives each pin's offset at its centre, along x from the west end for north pins and along y from the south end for west pins. North pins are ordered west to east and west pins north to south, as in the layout's pin order.

.. list-table::
   :header-rows: 1
   :widths: 14 9 9 40 28

   * - Group
     - Edge
     - Layer
     - Pins, in order
     - Offset (um, rel11)
   * - u link
     - north
     - met2
     - ``u_valid``, ``u_data[0:63]``, ``u_ready``
     - 606.97 to 666.77
   * - v link
     - north
     - met2
     - ``v_valid``, ``v_data[0:63]``, ``v_ready``
     - 1,599.65 to 1,659.45
   * - x link
     - north
     - met2
     - ``x_valid``, ``x_data[0:63]``, ``x_ready``
     - 2,592.33 to 2,652.13
   * - space-point link
     - north
     - met2
     - ``sp_ready``, ``sp_valid``, ``sp_data[0:63]``
     - 3,144.33 to 3,204.13
   * - APB
     - west
     - met3
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr[15:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``, ``pslverr``
     - 1,449.42 down to 1,215.50
   * - scan chain 7
     - west
     - met3
     - ``scan_in[7]``, ``scan_out[7]``
     - 1,196.46, 1,193.74
   * - scan chains 0 to 2
     - west
     - met3
     - ``scan_in[n]``, ``scan_out[n]`` for each chain
     - 1,082.90 down to 851.70
   * - clocks and test controls
     - west
     - met3
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``
     - 732.70 down to 724.54
   * - scan chains 3 to 6
     - west
     - met3
     - ``scan_in[n]``, ``scan_out[n]`` for each chain
     - 583.10 down to 168.30

Each input pin carries the gate area that it sees (ANTENNAGATEAREA), which is mostly the gate of the port buffer, and each output pin the diffusion area of its driver and of any diode on the net (ANTENNADIFFAREA). The chip's antenna repair must use these values on every net into the block.

Power
-----

The block takes VDD and VSS only from the chip grid, at the ends of its own straps. On the west edge these are the met5 straps, 5.44 um wide at a pitch of 54.4 um, and on the north edge the met4 straps, 3.2 um wide. The supply pins of the LEF are those strap ends, from the end of each strap to the core edge. Each has a lane in the obstructions out to the outline, through which the chip's straps reach it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - Net
     - Layer
     - Strap end (um)
     - Feed points (centres, um)
   * - VDD
     - met5
     - x = 16.36
     - y = 48.77 + 54.4·n for n = 0 to 30, the queues' top bar strap at y = 1,664.97, and the ring at y = 23.64 and 1,706.28
   * - VSS
     - met5
     - x = 4.36
     - y = 56.21 + 54.4·n for n = 0 to 30, the queues' bar straps at y = 989.73 and 1,668.37, and the ring at y = 11.64 and 1,718.28
   * - VDD
     - met4
     - y = 1,711.28
     - x = 34.56, 88.96, 143.36, 632.96, 1,122.56, 1,612.16, 2,101.76, 2,156.16, 2,591.36, 2,645.76, 3,135.36, 3,189.76, 3,244.16, and the ring at x = 21.36 and 3,278.68
   * - VSS
     - met4
     - y = 1,723.28
     - x = 39.76, 94.16, 148.56, 638.16, 1,127.76, 1,617.36, 2,106.96, 2,161.36, 2,596.56, 2,650.96, 3,086.16, 3,140.56, 3,194.96, 3,249.36, and the ring at x = 9.36 and 3,290.68

The chip grid must join every feed point. The whole sign-off run s19 analysed the static IR drop of its layout at the slow corner with all 49 VDD and 51 VSS feed points held ideal, and gave the drops below.

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - Rail
     - Block's own drop (s19)
     - Worst place
     - Left for the chip grid
   * - VDD
     - 29.6 mV (1.85%)
     - ``u_store.u_sram_hi``, south-east
     - 10.4 mV (0.65%)
   * - VSS
     - 26.7 mV (1.67%)
     - ``u_store.u_sram_hi``, south-east
     - 13.3 mV (0.83%)

The specification's limit is 2.5% of the 1.60 V supply (40 mV) on each rail. The drops of the chip grid and of the block add, so the limit covers both together. The block's share is 2.0% (32 mV) on each rail, which leaves the chip grid 0.5% (8 mV) between the pads and the feed points with the block's load. The block's measured drop leaves the amounts in the last column.

Routing over the block
----------------------

The LEF obstructs li1 and met1 to met5 over the whole outline, except at the signal pins and the supply lanes. The block's signals use met1 to met4 inside the outline, and met5 carries its power grid alone. The chip therefore routes no signal and no strap across the block, and reaches it only at the pins and the feed points. A wire that joins a north pin stays on met2, and one that joins a west pin on met3, as it enters the pin.

The block's clock trunk nets are routed at twice the minimum width and spacing on met3 and met4 (0.60 um). The timing views assume an ideal edge at the clock pins, so the chip's ``clk`` and ``pclk`` nets should reach the pins with a short transition, and the same rule up to the pins helps with that.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.523 ns
     - links, pairing, ranking, arbitration, registers and the ``clk`` half of the bridge
   * - ``pclk``
     - 40 ns
     - APB slave and its half of the bridge, asynchronous to ``clk``

The two clocks are asynchronous. Every path between them is inside the block and crosses through a two-stage synchronizer, so the chip needs no timing between them.

The chip's clock tree is balanced to the mean clock arrival at the block's registers, which is the point that the port budgets count from. The timing views carry it in a comment, together with the clock tree paths of each clock pin. The clock pins' capacitance includes the wire to the first trunk inverter.

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 22 22

   * - Corner (views of s19)
     - ``clk`` mean arrival
     - ``pclk`` mean arrival
     - ``clk`` tree path, rising, min to max
     - Pin capacitance ``clk`` / ``pclk``
   * - ``ss_100C_1v60_aged``
     - 2.807 ns
     - 0.936 ns
     - 2.461 to 3.057 ns
     - 67.8 / 59.0 fF
   * - ``tt_025C_1v80``
     - 1.496 ns
     - 0.490 ns
     - 1.306 to 1.649 ns
     - 66.5 / 55.4 fF
   * - ``ff_n40C_1v95``
     - 1.010 ns
     - 0.330 ns
     - 0.880 to 1.115 ns
     - 65.6 / 52.5 fF

These arrivals count from an ideal edge at the pin. Sign-off run s4 gives a mean ``clk`` arrival of 3.871 ns (``pclk`` 1.504 ns) at the slow corner on r27, where its constraints drive the clock pin from a ``buf_4``, which the views leave out.

At the slow corner the ``clk`` tree of s19 has an insertion delay of 3.808 ns and a skew of 0.654 ns, counting the SRAM clock pins, over the 0.6 ns limit, and the ``pclk`` tree 1.443 ns and 0.116 ns. The worst tree slew is 0.363 ns at the slow corner, and the worst slew on a register clock pin 142 ps at the typical corner by the flow's extraction. These figures come from the project's clock-tree check of s19, and include the clock pin's drive, which the views leave out.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted asynchronously and released through a two-stage synchronizer in its own domain. Each must be held low for at least 4 cycles of ``clk`` and 4 cycles of ``pclk``, which is 160 ns at the nominal clocks, and either may be released first. The pins are timed to settle within one ``clk`` period (9.523 ns) and have no hold requirement. In shift mode ``test_mode`` bypasses the synchronizers, and the tester holds both resets inactive while it shifts. The interface specification gives the edges on which each unit leaves reset. A ``rst_n`` alone keeps the lead limit's link positions, so link ready rises at the fourth ``clk`` edge after the release on every link that the limit allows. A reset of both domains together clears them, and link ready then stays 0 on every link until all three links present a beat, so the cluster finders must assert valid without waiting for ready, as the interface specification (Ports, Ingress) requires. Both resets together should therefore be given only at power-up or with the cluster finders reset as well, because a finder that is ahead and has nothing to send holds the other two links until it sends.

Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Each lies within one clock domain, and none ends on a synchronizer's first stage. Shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at 40 ns from the tester. In functional operation ``scan_en`` and ``test_mode`` are 0, and the scan outputs are then held low.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Chain
     - Clock
     - Flops (rel11)
     - First flop
   * - 0
     - ``clk``
     - 3,762
     - ``gen_lane[0].u_lane.key5[38][1]``
   * - 1
     - ``clk``
     - 3,763
     - ``gen_lane[0].u_lane.gen_x_entry[40].entry_point[17]``
   * - 2
     - ``clk``
     - 3,763
     - ``gen_lane[0].u_lane.key5[61][6]``
   * - 3
     - ``clk``
     - 3,762
     - ``gen_lane[0].u_lane.key5[56][1]``
   * - 4
     - ``clk``
     - 3,763
     - ``gen_lane[0].u_lane.key5[25][2]``
   * - 5
     - ``clk``
     - 3,763
     - ``gen_lane[0].u_lane.key5[15][4]``
   * - 6
     - ``clk``
     - 3,763
     - ``gen_lane[0].u_lane.key5[14][2]``
   * - 7
     - ``pclk``
     - 93
     - ``u_bridge.held_address[14]``

The chains hold all 26,483 scan flops of the final netlist, 3,770 on each ``clk`` chain and 93 on the ``pclk`` chain. A shift simulation of the routed netlist of s19 after the ECO passed on all eight chains. A chain shifts rising-edge flops only and has no inversion, so a pattern leaves ``scan_out[n]`` as it entered ``scan_in[n]``, one shift per flop later. In shift mode every scan port has 20 ns of the 40 ns period on the chip's side, in and out, counted from the mean clock arrival of its chain's clock. The timing views are written in func mode and hold no scan arcs, so the shift constraints are the reference for the scan ports.

Timing views and port budgets
-----------------------------

The port budgets are the time that the chip may use outside the block. They count from the mean clock arrival at the block's registers, at every corner.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Input (max / min)
     - Output (max / min)
     - Mode
   * - ``u``, ``v``, ``x`` and space-point links
     - ``clk``
     - 3.8 / 0.0 ns
     - 4.8 / 0.0 ns
     - func
   * - APB
     - ``pclk``
     - 20.0 / 0.0 ns
     - 20.0 / 0.0 ns
     - func and shift
   * - links
     - ``clk``
     - 20.0 / 0.0 ns
     - 20.0 / 0.0 ns
     - shift
   * - ``rst_n``, ``presetn``
     - none
     - within 9.523 ns
     -
     - func
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 20.0 / 0.0 ns
     - 20.0 / 0.0 ns
     - shift

Setup is checked with 0.30 ns of uncertainty and hold with 0.05 ns. The constraints of each mode are written from the block's SDC as the chip reads them: clocks, case analysis of the mode, uncertainty, the 5% on-chip variation, transition limits, port loads of 20 fF, port budgets and exceptions. They leave out the driving cells at the inputs, which name the block's own library copies, and the derates on the SRAM library cells. The budgets in them are written against the clock at the pin, and the chip adds the mean arrival above.

Each Liberty view is written in a session of its own, from the routed layout with the parasitics extracted at that corner (the kit's max, nominal and min rules), in func mode and from the constraints without driving cells. The arcs are setup and hold at every link and APB input against its clock, clock to output at every link and APB output as a table over the output load, and the clock tree paths of ``clk`` and ``pclk``. The reset pins carry a setup arc against their own clock, and the scan ports, which are constant or unused in func mode, carry none. Port delays, port loads, derates and uncertainty are left out of the arcs, so the chip applies its own.

The clock-to-output arcs hold the late delay alone. The layout's own early clock-to-output is up to 0.278 ns shorter at the slow corner (at ``u_ready``, views of s19), so hold at the chip's registers after the block's outputs must be checked with that much less delay, or with flat timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner, link ports (views of s19)
     - Worst budget slack
     - View against the routed block's flat timing
   * - input setup against ``clk`` at the pin
     - +0.852 ns (``v_data[45]``)
     - equal (largest gap 0.000 ns, ``x_data[30]``)
   * - input hold against ``clk`` at the pin
     - no budget
     - equal (``u_data[59]``)
   * - clock to output at the ports' 20 fF
     - +1.906 ns (``sp_data[13]``)
     - within 0.117 ns (``sp_data[56]``)

The budget slack is the period less the uncertainty, the budget, the mean arrival and the arc. On the block's own sign-off timing (s19, with OCV and the slow clock driver), setup slack at the slow corner was +0.178 ns, the worst hold slack in func mode +0.093 ns at the fast corner, and the worst removal in shift mode +0.165 ns at the fast corner, at the ``pclk`` reset synchronizer.

Checking the views
^^^^^^^^^^^^^^^^^^

``make accept-views`` reads the LEF and the slow Liberty view as the chip would, with a wrapper that places the block in a die (``tests/cases/views_wrapper.v``). It fails unless every port is in the LEF on its stated edge and layer and in the stated order, the pin file agrees with the LEF, both supplies have feeds on both edges, the LEF size equals the GDS box, every link and APB port has its arcs, and the link ports meet their budgets. It also compares the view's setup and hold at the link inputs and clock to output at the link outputs with flat timing of the routed block at the slow corner, on the layout's own extraction, and allows 2% of the period (0.190 ns). A copy of the LEF with ``u_valid`` moved to the west edge must fail it.

On the views of s19 every check passed, and the moved-pin copy failed as it should. The reference timing reads the slow SPEF of the views, which comes from the same extraction as sign-off's. Setup and hold at the link inputs agree with the routed block's flat timing exactly, and clock to output within 0.117 ns (``sp_data[56]``), against the allowed 0.190 ns. The LEF is 3,300 x 1,728 um, equal to the GDS box, with 371 signal pins and both supplies.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Corner
     - Cell and SRAM views
     - Extraction rules
   * - ``ss_100C_1v60_aged``
     - the kit's ss_100C_1v60, aged, and the SRAMs' typical views, aged
     - max
   * - ``tt_025C_1v80``
     - the kit's tt_025C_1v80, and the SRAMs' typical views
     - nominal
   * - ``ff_n40C_1v95``
     - the kit's ff_n40C_1v95, and the SRAMs' typical views
     - min

The aged corner stands for the end of the block's life. It is derived from the kit at build time. Every cell delay table of ss_100C_1v60 is scaled by 1.06, and every transition limit above 0.75 ns is lowered to 0.75 ns, and the SRAM views are scaled alike. Sign-off adds 5% on-chip variation early and late, and 10% more on the SRAMs. A Liberty scale cannot be late only, so hold read at this corner is optimistic, and hold is closed at ``ff_n40C_1v95``. The chip should time the block at the same three corners.

The clock trunk rule is derived from the kit's technology LEF as twice the minimum width and spacing of met3 and met4 (0.60 um each). It applies to every clock net from the pin down that drives no register or SRAM clock pin, the nets into the clock gates included.

Estimates
---------

The SRAM macros have typical views only. Every path through an SRAM, in the block's sign-off and in the views, therefore rests on the typical view scaled to the corner and is an estimate. Each Liberty view says so in its ``comment`` attribute. The paths at the link ports start or end at registers beside the pins and do not pass through the SRAMs.

Open items
----------

These are the open items, each with its figure and run.

- The ``clk`` tree's skew is 0.654 ns at the slow corner by the project's clock-tree check, against 0.6 ns (s19; 0.686 ns on s18, 0.596 ns on s16). The earliest groups sit in the lanes, where the ECO finds no room for their delay cells near the leaves, and the latest in the east strip.
- The clock trunk has 691 exceptions to its layer and width rule on 1,132 trunk nets, the nets into the clock gates included (s19; 1,127 on 1,584 on s18, 90 on 555 on s11, release 1.6). The ECO's delay cells add as many trunk nets.
- Global routing ends 17,668 tracks over the adjusted capacity with no gcell edge short, and detailed routing is clean (s19, whose route equals t85's; 9,732 on s16, 11,625 on s11).
- Shift mode times ``presetn`` against ``pclk`` with no input delay, and removal at the ``pclk`` reset synchronizer holds by 0.165 ns at the fast corner on s19, so the chip's tester timing should keep ``presetn`` away from the ``pclk`` edge.
