Space-point former design specification
=======================================

The space-point former turns the clusters of one slice from the u, v and x strip planes of a tower into space points. Every u cluster is paired with the v clusters inside its window, each pair predicts an x position from an intersection table, and the nearest x cluster inside the road completes a triplet. Triplets are scored, the best four of each u cluster are stored, with up to four more in slices of at most 32 u clusters, and a ghost arbiter accepts them best first while no cluster is used twice. The block is one flat level, ``spf_former``, on sky130hd with the kit's 1rw1r SRAMs, at 105 MHz and long-life grade. What is seen at the ports and registers is given in the interface specification, and this document covers the architecture, the floorplan, the clocks and the budgets.

Units
-----

Slices pass through four stages that overlap across slices. Ingress and the queues run ahead by up to 16 slices. Loading and pairing work on the active slice. Ranking writes the active slice into the candidate store while the arbiter drains the previous one.

.. list-table::
   :header-rows: 1
   :widths: 18 17 65

   * - Unit
     - Instance
     - Function
   * - ingress (one per view)
     - ``u_ingress_u``, ``_v``, ``_x``
     - two-entry skid buffer behind a registered ready, splits each beat into two words and writes clusters into the view's two queue SRAMs by cluster parity, closes slots, applies the lead limit
   * - slice queue (one per view)
     - ``u_queue_u``, ``_v``, ``_x``
     - two 512x32 SRAMs, 16 slots of 64 clusters, even clusters in ``u_sram_a`` and odd in ``u_sram_b``
   * - slice sequencer
     - ``u_sequencer``
     - waits for the oldest slot of every view to close, checks the three tags, drops views that are behind, starts loading and pairing, frees slots
   * - loaders
     - ``u_v_loader``, ``u_x_loader``
     - read a v or x slot, two words a cycle, and drive a load bus. The v bus writes the v array in the pair generator, and the x bus runs west along the lane row and writes every lane's own x array.
   * - pair generator
     - ``u_pair_gen``
     - reads u clusters, forms each one's 64-bit partner mask against the v array, and issues up to ``LANES`` pairs a cycle, all of one u cluster, against a credit from the ranker
   * - pairing lane (``LANES`` of them)
     - ``gen_lane[i].u_lane``
     - reads its own intersection table, predicts x, forms 64 residuals against its own x array, keeps the smallest in-road one and scores the triplet. A lane never stalls.
   * - ranker
     - ``u_ranker``
     - keeps the best four triplets of each u cluster and the next four as spares, writes the four, and the spares in slices of at most 32 u clusters, to the candidate store worst first, allocates store entries from a free map and keeps a ring of four head sets
   * - candidate store
     - ``u_store``
     - two 256x32 SRAMs, written by the ranker on port 0 and read by the arbiter on port 1
   * - ghost arbiter
     - ``u_arbiter``
     - walks the score lists best first, checks and marks the used flags of u, v and x in one cycle, frees store entries, sends space points and the end-of-slice word
   * - egress
     - ``u_egress``
     - space-point FIFO and the registered output link
   * - APB slave, bridge, registers
     - ``u_apb_slave``, ``u_bridge``, ``u_regs``
     - APB3 completer in the ``pclk`` domain, one handshake into the ``clk`` domain per access, register file and table access
   * - reset synchronizers
     - ``u_clk_reset_sync``, ``u_pclk_reset_sync``, ``u_config_reset_sync``
     - asynchronous assertion and two-stage release, except ``u_config_reset_sync`` (register file and ``clk`` half of the bridge), which samples ``rst_n`` in both stages; bypassed by ``test_mode``

Pairing rate
^^^^^^^^^^^^

A cycle carries pairs of one u cluster only, so the pairing time of a slice is the sum over its u clusters of ⌈partners / ``LANES`` ⌉. At the design load (64 u clusters of 16 partners) that is 1,024, 512, 384, 256 and 256 cycles for one to five lanes. The ranker writes one candidate a cycle and at most 256 per slice, four per u cluster in a full slice, so 256 cycles is also the floor that the store sets. Four lanes are built.

The pair generator reads u words ahead and keeps the next u cluster's mask ready, so that a full slice issues a group every cycle. The mask clear of the ``LANES`` lowest set bits is a parallel prefix count of set bits, because four chained ``x & (x − 1)`` steps take about 8.4 ns at the aged corner.

Credits bound the work in flight. The pair generator spends one credit for each u cluster that has a partner, and the ranker returns it once that cluster's set has been written to the store. Six credits cover the lane latency and the four write cycles of a set, so the credits never stop a full slice. A set with extras takes up to eight write cycles, and the credits then hold the pair generator to the ranker's pace.

Loading is not hidden. The next slice's arrays are written only after the last pair has read them, so full slices leave the output about 322 cycles apart (36 load cycles, 13 cycles to the first pair, 256 pairing cycles and the lanes' 13-cycle latency before the arrays are free). The workload run measures it (``FIGURE slice_cycles``). Double arrays (about 7,700 more flops) would hide the load, but the requirement fixes the pairing time and not the slice interval.

Ranking and arbitration
^^^^^^^^^^^^^^^^^^^^^^^

The score is 5 bits, so best-first order is exact. Each score has two linked lists of store entries, filled alternately, each newest first, and the last entry of a list carries the end bit. The arbiter starts each score on the list that holds its newest entry and alternates, so it visits a score's entries strictly newest first. Each next pointer comes from the read-data register at the SRAM pins, so one list is read every other cycle and the store still delivers one entry a cycle. Because each u cluster's candidates are written worst first, the first of them that the arbiter meets within a score is that cluster's best.

Entries freed by the arbiter return to a 256-bit free map, from which the ranker allocates the lowest free entry. List heads live in a ring of four head sets, one per slice between ranker and arbiter, so a short slice waiting for the arbiter does not hold up the next full one. A slice with no candidates takes no head set and reaches the arbiter as its tag alone.

Extra candidates
^^^^^^^^^^^^^^^^

The store is sized for a full slice, 64 u clusters of four candidates. Most slices are far from full, and in them a true point can rank fifth behind four ghosts whose v or x clusters belong to other true points. Such a point would be accepted if it were stored. The ranker therefore keeps, beside each u cluster's best four, the next four in rank order as spares, and writes them as extras in slices of at most 32 u clusters. The rule and the write order are given under Ranking in the interface specification, and the reasons follow.

The limit rests on the slice's u cluster count alone, because 32 u clusters of eight entries fill the store exactly. No running count of the slice's entries and no reserve for later u clusters is kept, and a slice of 33 to 64 u clusters stores four per u cluster at the pace of a full slice. A rule that let a u cluster take extras while the store still had room would slow full slices down. A u cluster can have 16 partners and no triplet, so in a full slice whose u clusters 0 to 31 have no triplet and 32 to 63 have eight or more, the second half could write 256 entries. At one write a cycle behind six credits and 13 cycles of lane latency, pairing would take at least 358 cycles. The count is the u slot's cluster count, which the sequencer passes to the pair generator and the ranker when pairing starts.

A u cluster's extras are written before its kept four, and both groups worst first. Every extra ranks below every kept triplet of its own u cluster, so within a score the arbiter still meets each u cluster's best triplet first, and among equal scores the lower partner index. Across u clusters the order stays u index order, and within a score newest first. The order depends only on the ranks and the slice's u cluster count, never on timing, so the reference model is exact.

When the store has no free entry because the arbiter still holds the previous slice, the ranker waits, and no entry is dropped or reordered. A slice never holds more than the 256 entries that a full slice holds, so extras add no new case to the sharing of the store between the ranker's slice and the arbiter's slice.

Extras are capped at four per u cluster because the merge can push out up to four triplets a cycle while the store takes one. Keeping every dropped triplet would need a buffer of about 60 entries or a stall of the lanes, and lanes never stall. The cap instead lets the spares follow their set through the set queue, whose depth the six credits already bound.

A slice of at most 32 u clusters with eight candidates each pairs at about the ranker's pace of 8 cycles per u cluster. After the vector case ``extras_32`` (32 u clusters of 16 partners) an RTL simulation read 228 cycles in ``PAIR_CYCLES``, below the 256 of a full slice.

Ranker structure
^^^^^^^^^^^^^^^^

The places after the fourth in the best-four merge are the triplets that it pushes out, so they are selected from the comparisons that the merge already makes and come out in key order. With five lanes the lane sort also ranks its fifth triplet, which can only land behind the fourth place. The pushed triplets are registered and merged into a spare set of four by a second merge of the same structure and depth, a one-cycle loop like the first. A u cluster's spares are therefore complete one cycle after its last merge, and its kept four are held for that cycle.

The slice's u cluster count arrives with the start of pairing, and the ranker keeps the rule's outcome (n ≤ 32) in a queue of two entries until the slice's end marker has passed the lane sort. Two are enough because a slice starts only after the previous one has left the lanes. In a slice of at most 32 u clusters each set enters the set queue one cycle after its last merge with its spares, and the worst-first walk starts at its last filled entry, so it writes the extras and then the four in up to eight cycles. Its credit returns one cycle later than in a larger slice, which the eight write cycles hide. In a slice of 33 or more u clusters a set leaves the merge in the cycle of its last merge, with empty spare places, so full slices keep four write cycles per set and a credit loop of the same length. Back-to-back full slices pair in 256 cycles (``FIGURE pair_cycles`` of ``test=workload``). The set queue and the current set hold eight entries each. The spares add 2,213 flops to the ranker (4,788 against 2,575 registers after synthesis).

Arrays
^^^^^^

The x array is replicated in every lane. A shared array would broadcast about 1,500 bits across a 2 mm lane row, which the horizontal layers can't carry. The copies are equal from reset on, so synthesis is told to keep every register, and the flop count after synthesis shows four copies. The v array stays single in the pair generator, which sends each lane its own registered v word. Each array entry has its own clock gate, enabled only while the loader writes it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 40 8 27

   * - Group
     - Macro
     - Count
     - Ports
   * - slice queues, two per view
     - sky130_sram_2kbyte_1rw1r_32x512_8 (683.10 x 416.54 um)
     - 6
     - port 0 writes from ingress, port 1 reads
   * - intersection tables, one per lane
     - sky130_sram_1kbyte_1rw1r_32x256_8 (479.78 x 397.50 um)
     - 4
     - port 0 reads each pair, and serves APB while idle. Port 1 is unused.
   * - candidate store, low and high words
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - 2
     - port 0 writes, port 1 reads

Every SRAM sits behind a wrapper (``spf_sram_512x32``, ``spf_sram_256x32``). Read data arrives after the falling edge, so each read port's data is captured by a register at the macro's pins with no logic between them. The SRAM views are typical-only, so every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 9.523 ns
     - everything but the APB slave and its half of the bridge
   * - ``pclk``
     - 40 ns
     - APB slave and its half of the bridge, asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 9.523 ns, ``pclk`` 40 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns from the tester

Full scan uses eight chains, each within one clock domain, and none ends on a synchronizer's first stage. Clock gates are sky130_fd_sc_hd__sdlclkp cells behind ``spf_clock_gate``, with the test enable on ``scan_en``. They gate each lane's pipeline while it is idle and each array entry while it is not written. The reset behaviour and minimum lengths are in the interface specification.

Floorplan
---------

The die is 3,300 x 1,728 um (5.70 mm², 1.91:1). The core lies 30 um inside it, so it is 3,240 x 1,668 um. Coordinates below are in the core.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Region
     - Contents
     - Place (um)
   * - north strip
     - hard placement blockage. Routing reaches the pins on the queues' north faces here.
     - 20 under the core's north edge
   * - north row
     - queue SRAMs u_a, u_b, v_a, v_b, x_a, x_b, turned by 90 degrees in pairs so that the two write ports of a view face one write channel and the read ports face the channels between views
     - y 957.5 to 1,640.6, x from 150, 80 um channels
   * - west margin
     - APB bridge, reset synchronizers, scan and clock entry
     - 150 wide beside the north row
   * - east strip
     - egress FIFO and output register, next to the ``sp_*`` pins
     - 190 wide beside x_b
   * - middle band
     - lanes 0 to 3 above their tables, the v array, loaders and pair generator between lanes 1 and 2, the x loader at the x queue's read channel, and ranker, free map, head sets and arbiter above the store
     - y 440 to 957.5
   * - south row
     - tables 0 to 3 from the west, mirrored so that port 0 faces the lane above, then store low and high, unturned, read port facing north
     - y 42.5 to 440, 72 um apart

The north row spans 150 + 6 · 416.54 + 5 · 80 = 3,049 um, which leaves the 190 um east strip. The south row spans 6 · 479.78 + 5 · 72 = 3,239 um, the whole core width. The 40 um channel under the south row gives the store's write ports their access. The link pins sit above their write channels, and the output pins at the east end of the north edge. The south and east edges carry no pins.

Utilization
^^^^^^^^^^^

Utilization is the standard-cell area at the start of placement over the area of the rows that are left after macros, halos and placement blockages. The project's floorplan check measures it, and the target is 56%. The outline was fixed at RTL freeze from the synthesized area, and fixed again after the extra candidates (review case S5) added about 7,300 cells. After the scan swap the cells take 1.255 mm², so the rows must cover 2.24 mm². The south row already fills the core's width, so only the height can grow, and the die became 1,728 um high (2.23 mm² of rows, 56.2%). At 1,662 um, the height that the earlier netlist needed, the same cells would start at 61.9%. The locked limits hold the outline as a goal of at most 5,715,000 um² of die area, which 3,300 x 1,728 um (5,702,400 um²) meets.

The middle band holds most of the logic. Its own density, the cells whose centre lies between the rows' halos over the band's free rows, is 74.6% after detailed placement (layout r27), and the floorplan check prints it. The channels and margins take the rest under density caps (see Placement).

Lane-row wire cut
^^^^^^^^^^^^^^^^^

The busiest vertical cut of the lane row lies between lanes 2 and 3. It carries the x load bus (56 wires), the u word and its controls (32), lane 3's v word (30) and the triplets of lanes 0 to 2 on their way east to the ranker (3 · 63). That is about 310 wires. The 497 um between the halos hold about 730 met3 tracks at 0.68 um pitch, so the cut needs well under half of met3, and met1 takes local wiring.

Placement
^^^^^^^^^

Global placement runs twice. Partial blockages cap the density of the queue channels at 35%, of the table and store channels at 15%, of the west margin at 25% and of the east strip at 50%. Lane logic that spilled into the south channels and the west margin overflowed their vertical tracks, which the tables' side pins, the clock branches and the APB wires already take, while the east strip has room. The first pass packs the v array and the lanes' select trees behind it into one block of about 400 x 400 um, whose wires overflowed the band around it. The second pass caps the density at 45% over that block, widened by 60 um, and spreads it in place.

Before the repairs, each unit's reset stage (``spf_reset_stage``) and its test bypass are moved to the centre of the flops that they reset, and the ``clk`` reset synchronizer to the centre of the band. A stage left where the placer put it sat 1.5 mm from the arbiter, and its reset net became a chain of 30 buffers that missed recovery by 0.32 ns. A unit reset net of 200 loads or more, the arbiter's (926) and the ranker's (1,179), also gets a buf_16 at the centre of mass of the loads in each 200 um square. The repairs buffer the net from the stage to those buffers, and fill in below them. Without them the arbiter's net became a chain of 35 buffers, 9 ns long after routing, which missed recovery at the free map by 0.67 ns (t44).

Synthesis builds the reset of the bridge's ``pclk`` half, which ``test_mode`` takes from ``presetn`` and func mode from the ``clk_running`` synchronizer, as one gate with a consensus term, so timing sees a path from ``presetn`` through it. In the ECO's first round that gate moves to the centre of the bridge flops that it alone resets and takes ``presetn`` from the port's input buffer, and the buffers of its branch to those flops are taken out before the repairs. The placer sets it among the ``clk`` half's logic, 0.9 mm from those flops, where ``presetn`` would run there and back through some 35 buffers and miss the one-period bound of the reset pins.

Power grid
^^^^^^^^^^

Power runs on met4 (vertical straps) and met5 (horizontal straps). Signals use met1 to met4 only. The chip grid reaches the block only at the west and north edges, so the sign-off's power sources are the strap ends there. The turned north macros have their met4 supply bars running east and west, two of each net, one at either edge. Their top VDD and VSS bars lie beside the north feeds, 1.66 um apart, and share one met5 strap pair as wide as the bars, and the bottom VSS bar gets a strap of its own into the band's grid. The met4 pattern's phase puts as many straps of each net as of the other into every channel of the north row, one pair or two, and the grid stage stops where a channel would feed one net with fewer. With the ground on the bottom bar alone, 680 um from the north feeds, and one VSS strap fewer than VDD in the v_b/x_a channel, the VSS drop had been 2.44% at the x_a queue. The south row's bars run north and south, and the met5 straps cross them.

The drop is derived for one rail at the slow corner. The 12 macros are taken at 8 mW each, and the logic at about 60 mW (an estimate until the workload's power is measured), about 160 mW or 0.10 A per rail at 1.60 V. Met5 covers about a tenth of the core per rail, so with 0.0285 ohm per square the rail's sheet resistance from west to east is about 0.29 ohm per square. Fed from the west edge alone, a uniform load over a core of length L = 3,240 um and height H = 1,640 um drops I · Rs · L / (2H) = 0.10 · 0.29 · 3,240 / 3,280, about 28 mV, at the east edge. That is 1.8% of 1.60 V, and the feed along the north edge lowers it further. The specification's limit of 2.5% is shared with the chip grid, and the block's share is 2.0% per rail, which leaves the chip grid 0.5% (8 mV) between its pads and the feed points. The store's corner, farthest from both feeds, sees the worst drop.

Clock tree
^^^^^^^^^^

A trunk net is every clock net, from the port down, that drives no register or SRAM clock pin. The nets into the clock gates are therefore trunk nets, as are those into buffers, and only the nets from the last cells to the clock pins are not. The trunk check and the layout's own trunk list both follow this definition, so the nets into the gates get the non-default rule and the trunk's routing pass.

The clock enters at the west edge at the middle band's height, and the tree is placed by the tree stage's own script from the floorplan and the placed sinks. Every path from the port to a clock pin has eight inverters and one leaf cell that does not invert. Two root inverters (clkinv_16) stand beside the pin and halfway to the band's centre. The second drives one inverter per half on the band's centre line. The east half's stands at the band's centre. The west half's centre lies 975 um west of the band's, so its inverter stands halfway between the two, on the root's own wire. Each of these drives one inverter per quarter at its half's centre, and each of those two inverters at its quarter's centre, one for the columns on either side. One inverter for a half's three quarter loads, and one for a quarter's six columns, had read 0.393 ns and 0.39 ns on their nets (s9). The band is cut at x medians into sixteen columns of equal leaf-cell count, and each column inverter stands 40% of the way from its column's centre towards its quarter's centre. Each column is cut at its own y median into two halves. A half's leaf cells are cut at medians into eight taps (clkinv_8, about 13 leaf cells each and at most 16), and each group of four taps hangs from one column-half inverter at their centre. Under eight taps, a column-half net had read 0.386 ns once the ECO sized its taps up (t45).

Leaf cells above the band, in the five channels of the north row, the west margin and the east strip, form seven north regions. Each has its own taps, as many as keep them near the band's count, and its own region and column inverters, and hangs from the quarter whose centre lies nearest, as a further column of that quarter. Column halves that reached up to 700 um into a channel had read 0.42 ns at their taps (t21, t29). Leaf cells under the south row belong to the nearest gap between its macros, and each gap is a region of the same kind, whose column inverter hangs from the quarter of the nearest band column. A region hung from a band column instead made that column the latest (review case C10, t33). On one inverter of their own in each half, beside the quarters, the gap regions came 0.4 ns after the band's columns once the quarter nets were split, and the ECO then put 1,562 delay cells ahead of the early groups (t41).

The leaf cells drive the clock pins themselves. Each clock gate is copied once for every leaf group of its own flops, and the copies take the gate's enable and test enable nets and their clock from their own taps. Of the 324 gates, 320 gate an x or v array entry of 25 flops, and the four lane-pipeline gates hold 1,447 to 1,455 flops each, so they take about half of the copies and each of their enable nets reaches about 250 copies, which the repairs buffer like any data net (review case C22). The equivalence job pairs every copy with its gate in the RTL. Ungated clock pins, the SRAM clock pins among them, get clkbuf_4 leaf buffers. A leaf group holds at most 9 weight units (a flop 1, an SRAM clock pin 4, since the pin takes 6.9 fF) within a half perimeter of 70 um, cut at medians, and a group under half that joins the nearest group that stays within the limit and 1.25 times the span. The counts follow from the typical corner's 150 ps at the register clock pins, about 0.6 of the slow corner's slew there. Tree cells that fall on a macro or its halo move beside it, and tree cells are padded by two sites. On t58 the tree has 4,581 cells placed by script, 2,145 of them gate copies and 337 taps, and 555 trunk nets after the ECO.

The tree stage balances on estimated wires. Taps and then leaf cells whose output rises more than 0.06 ns ahead of their level's latest take the next smaller size of their family while their slew at the slow corner stays within 0.31 ns (taps) or 0.22 ns (leaf cells). The ECO balances again on the extracted arrivals. It sizes up tree cells whose slew passes 0.36 ns, or 0.23 ns on nets into clock pins, and takes delay cells away from any group that ends later than every group without one. The taps ahead of the groups within 0.06 ns of the latest clock pin then take the next size, up to three times on the new arrivals, since the latest groups set the line for every delay cell. Last, it puts clkbuf_4 delay cells ahead of the leaf cell, a leaf buffer or a gate copy, of each group that starts more than 0.45 ns ahead of the latest clock pin. Each new cell is timed where it stands, and one that would bring its group within 0.05 ns of the latest clock pin, or leave a path that the group launches with less than 0.05 ns of setup slack, is taken out again, and a clkbuf_2, the shorter delay ahead of one leaf input, is tried in its place. On t76 one group of table read registers sat 0.75 ns ahead of the latest pin, where clkbuf_4 added 0.223 ns and left 0.044 ns on a launched path, and clkbuf_2 added 0.174 ns. The second and third rounds take the same balance on the extracted wires of the round before. In those rounds a register that still misses setup when its turn comes also takes one delay cell ahead of its leaf cell, where the paths that its group launches keep the margin and the group ends no later than the latest clock pin, or within 0.45 ns of the earliest (a wire-bound path into the head sets on t76, -0.203 ns before). Routing and sign-off's extraction can make such a group up to 0.14 ns later than timed. A gate copy already at the largest size whose clock pins pass 0.23 ns is split in two, the new copy taking the half of its flops east of their median on the same clock, enable and test enable nets. Routing the delay cells' nets had made their groups up to 0.039 ns later than timed (s13). On s13's layout the latest groups hung from the east strip's north region, whose column inverter on the band's centre line drives about 730 um of wire up the strip. Without the tap sizing the ECO put delay cells ahead of 1,013 groups and the skew read 0.656 ns, and with it 399 and 0.517 ns (e4, s15). Delay cells that left two paths short on t52 were mended by the ECO's repairs on estimated wires, and once routed a lane path missed setup by 0.366 ns (t52, t56). The ECO's later rounds then size up, in place, the cells on paths with less than 0.15 ns of setup slack, on the extracted wires, for the margin that sign-off and the late-only ageing check need (t57). A change stands only where the larger cell fits beside its neighbours, the nets into it keep 15% of the data slew limit in hand, and no other path under the margin loses slack (review C33, C34). A fourth round runs only for slews and loads that the third round's own routes left over their limits, and mends them without setup repair or sizing (one net at 0.80 ns on s14). The earliest groups are copies of gates that drive one to three flops, and with delay cells ahead of them as well the skew fell from 0.629 to 0.454 ns (t34, t37). Every delay cell adds a trunk net, and on t58 the ECO adds 81.

Hold is repaired to 0.05 ns at ff and at the aged corner. The aged corner scales every cell delay by 1.06, so its hold checks carry 1.007 on the launch side, where the ageing on late delays alone leaves 0.95. A derate applies to every corner of a session, so the ECO's last round times the finished layout by itself on the unscaled slow views with the ageing on late delays alone, once in each mode, and repairs hold and removal to the same margin there. In shift mode the reset pins reach the flops through the test mode bypass with no input delay, and on s13 ``presetn`` missed removal at the ``pclk`` reset synchronizer by 0.140 ns at sign-off. ``make signoff`` reads setup, hold and removal on those derates, in both modes, on sign-off's parasitics.

On the extracted layout of t58 at the aged slow corner, the clock reaches the root pair's output at 1.08 ns (about 1.6 mm from the pin), the half-level inverters' outputs at 1.79 to 1.88 ns, the column inverters' at 2.37 to 2.61 ns and the clock pins at 3.31 to 3.77 ns. That is 3.773 ns of insertion delay against the limit of 4.5 ns and 0.461 ns of skew against 0.6 ns. Every net above the column halves reads 0.333 ns or less, and the nets from the column-half inverters to their four taps 0.20 ns or less. The worst tree slew is 0.358 ns, at a gate copy's input on a tap net, and the register clock pins read at most 146 ps at typical. The clock-tree check passed at every corner in both modes on s11, whose layout is t58's. Release 1.5's tree (t46, s10) read 3.856 ns, 0.463 ns and 0.386 ns, with 150 ps at typical.

The trunk nets are routed in a pass of their own before the signal nets, while the space beside their pins is still free for the double spacing, and the signal route then holds them as special nets and routes round them. Only the trunk nets with a pin in the west zone, the west margin and 120 um beyond the north row's west end, are left free to move, because the APB nets, the ``pclk`` flops, the first queue SRAM's read port and the entry gates of lane 0 crowd that corner, and with the trunk held there the data nets took detours of up to 1 mm (r36, s6). The router writes a trunk wire at the default width where it cannot keep the rule away from a pin, and it cannot be told not to. It keeps no way into a pin that it did not draw itself, so via stacks drawn ahead of the trunk pass were routed anew (t28a). On t58 the trunk check reads 90 exceptions on 555 nets (46 tapered pieces, 24 wires and 16 vias off met3 and met4, and 4 patches). By level, 43 lie on the 337 tap nets and 16 on the 81 nets of the ECO's delay cells. By place, 26 are at tap outputs, 15 at delay cells, and 24 are pieces more than 1 um from any pin of their net. Across builds that differed only in the ECO's data repairs, the count moved between 90 and 112 (t53 to t58).

The ``pclk`` flops and the APB slave are placed beside the APB pins before the repairs, so that two clkbuf_16 drivers under one beside the pin, and clkbuf_4 leaf buffers, reach its 93 sinks (1.448 ns of insertion delay, 0.146 ns of skew and 0.280 ns of worst slew on t58). Left free, the placer drew them 1 mm east, towards the bridge's ``clk`` half.

.. image:: images/clock_tree.png
   :width: 720
   :alt: clock nets of the final layout on the floorplan: trunk nets in yellow, clk leaf nets in green, pclk in cyan

Release 1.3 and earlier kept the tree builder's tree below six branch drivers, with about 1,400 trunk nets between small cells. Its last form read 4.457 ns, 0.529 ns and 0.396 ns at the slow corner and 852 trunk exceptions (s7). Its trunk pass alone left 511 exceptions, most of them at narrow cells whose input and output both carry the rule (t25). Wider cells there cut that to 319, but made the tree 0.18 ns later and the ECO's delay cells brought it to 1,004 (t26, t27).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Budget
   * - period
     - 9.523 ns, setup uncertainty 0.30 ns, hold uncertainty 0.05 ns
   * - slow corner
     - ``ss_100C_1v60_aged``: the kit's ss_100C_1v60 with every cell delay scaled by 1.06 and transition limits only tightened, written at build time, SRAM views included. Then 5% OCV early and late, and 10% more on the typical-only SRAM views. A Liberty scale cannot be late only, so hold read at this corner is optimistic and hold is closed at ``ff_n40C_1v95``.
   * - SRAM read
     - falling edge plus clock-to-data (about 0.50 ns derated), capture setup, uncertainty and skew leave about 2.9 ns of the half period for the wire to the capture register at the pins
   * - link input
     - 3.8 ns outside, about 4.7 ns inside to the first register after setup and uncertainty
   * - output
     - 4.8 ns outside, about 3.3 ns inside from the last register after clock-to-output and uncertainty
   * - APB and scan ports
     - 20 ns each way of the 40 ns period
   * - crossings
     - ``set_max_delay`` of one ``clk`` period, with no hold check, on every bridge path
   * - transition
     - 0.75 ns on data nets and 0.40 ns on clock nets at every corner, 150 ps at register clock pins at typical
   * - clock tree
     - insertion delay at most 4.5 ns, skew at most 0.6 ns
   * - IR drop
     - 2.5% of the supply on each rail, at the slow corner, shared with the chip grid: 2.0% for the block
   * - size
     - about 94,000 cells and 1.09 mm² of cells after synthesis (93,670 cells, 26,432 of them registers)
   * - throughput
     - 256 pairing cycles for a full slice at four lanes, about 322 cycles between full slices at the output, at most 256 store writes for any slice

Five loops are fixed at one cycle: the partner mask's clear of its ``LANES`` lowest set bits, the per-u best-four merge, the spare merge, the free map's allocation, and the arbiter's check and mark. Each is kept to flops and the logic between them.
