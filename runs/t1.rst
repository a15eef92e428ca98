t1 to t5: the clock trunk rule
==============================

The requirements' trunk rule puts every clock net from the root down to the last level before the leaf buffers on met3 and met4 at twice the minimum width and spacing, and ``scripts/check_trunk.py`` must find no exception. Only the via stack and pads inside a tree cell's own outline are exempt (``--reach 0``). On r15 it found 1,505 exceptions on 1,107 trunk nets. t1 to t5 ran on the r15 floorplan and netlist (commit ``4611d6e``) in a separate build folder, and r21 to r24 on the final floorplan.

Sorting r15's exceptions
------------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Exceptions
   * - tapered wire on met3 and met4
     - 1,297
   * - wire on met1 or met2 outside the cells
     - 110
   * - via from met1 or met2 outside the cells
     - 82
   * - patch on met1 or met2 outside the cells
     - 16

By tree level, 1,203 lay in the gated subtrees (the 320 array-entry gates' output nets and the 414 nets under the tree builder's root inverter below each gate), 315 in the upper tree, and 15 on the 71 nets of the balancing chains. The main cause was the global router, which gave up the non-default rule on 334 trunk nets to relieve its overflow. Those 164 nets carry 1,150 exceptions, mostly taper along the whole net. The router also wrote 6,157 um of trunk wire of 207 nets as taper where it could not keep the double spacing near pins. The rest is the way into a pin: a met1 or met2 jog or a via 0.2 to 0.5 um outside the cell outline, at ``buf_2`` and ``clkbuf_8`` inputs and ``sdlclkp`` outputs.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk check
     - Slow corner: worst tree slew / skew / insertion
     - Setup / hold
   * - r15
     - reference
     - 1,505 on 1,107 nets
     - 0.444 ns / 0.615 / 4.125
     - +0.111 / +0.097
   * - t1
     - the trunk nets first in the router's order only
     - 1,547
     - not read
     - not read
   * - t2
     - a routing pass of the trunk nets alone, ahead of the signal nets (signal nets not routed)
     - 347
     - not read
     - not read
   * - t3
     - each array-entry gate drives two ``clkbuf_8`` leaf cells at its flop clusters, normal routing
     - 838 on 730 nets
     - 0.593 ns / 0.629 / 4.161
     - not read
   * - t4
     - one ``clkbuf_16`` leaf per gate, trunk routed first
     - 251 on 767 nets
     - 0.426 ns / 0.770 / 4.188
     - +0.173 / +0.095
   * - t5
     - two ``clkbuf_16`` leaves within 100 um of the gate, trunk routed first, no balancing chains
     - 305 on 684 nets
     - 0.429 ns / 0.798 / 4.232
     - +0.022 / +0.089
   * - r21
     - final floorplan, r15's tree, normal routing
     - 798 on 1,183 nets
     - 0.466 ns / 0.759 / 4.514
     - -0.192 / +0.095
   * - r23
     - r21 with the gates at their largest size and the trunk routed first
     - 541 on 1,375 nets
     - 0.440 ns / 0.614 / 4.495
     - +0.079 / +0.100

On the final floorplan the global router kept the rule on every trunk net (no trunk net lost it), which halved the count by itself (r21). Routing the trunk first (a pass of its own, through the router's hook in ``tools/trunk_layers.tcl``) took most of the taper away. The leaf cells under each gate (t3 to t5) cut the trunk nets of the gated subtrees, but without the balancing chains the skew rose to 0.8 ns, and a version that slowed the SRAM clock pins instead (not in the table) added about 2,400 hold buffers and did not route clean. They were not taken into the flow.

What remains on r23 is the way into the pins (160 wires and 126 vias on met1 and met2 just outside the cells) and 237 tapered wires where signal nets crowd a trunk near its pins. Padding round the trunk cells, routing guides and blockages were not tried. The rule stays open in ``signoff/pending`` with the best figure.
