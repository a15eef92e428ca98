r17 to r21: the 56% outline and global-route overflow
=====================================================

The locked limits set the die to at most 5,490,000 um², the 3,300 x 1,662 um outline that 56% starting utilization gave at the RTL freeze of commit ``97e26c3``. r17 to r21 took the die to that outline, then found it too small once the extra candidates (review case S5) had added about 7,300 cells, and worked the global-route overflow down on the outline that 56% gives for the new netlist.

r17: the goal outline with the frozen netlist
---------------------------------------------

At 1,662 um the floorplan check read 56.3% at the start of placement. Global routing stopped with an error. By its log, 1,442 nets had to cross the edge of the area from (0.0, 462.3) to (696.9, 1662.0) um, where it counted 1,340 tracks at these settings.

.. code-block:: text

   met1  7171   met2  3956   met3  1582   met4  428   total 13,137 tracks over the adjusted capacity

Most of the overflow lay in the band between x = 400 and 800 um, where the placer had packed the pair generator's v array and the lanes' select trees behind it (1,664 entry registers between x = 392 and 776 um). The lanes did not sit above their own tables (lane 1 above table 0, lane 0 in the middle), because the free placement found less wire that way. Seeding each lane above its table and the pair generator between lanes 1 and 2 before global placement raised the wire length from 8.36 to 9.86 m and the overflow of a quick global route before the tree from 50,622 to 137,357, so it was dropped. Timing-driven and routability-driven placement (without ``-skip_io``) raised it to 91,121 and 68,111. Module fences need module names on every cell, and synthesis with the hierarchy kept missed the clock by 1.1 to 2.4 ns.

What helped was a second placement pass that caps the density over the box that the v array took (45% over the box widened by 60 um, spread in place): 19,551 to 13,963 tracks in the quick global route after the tree.

r18: the extra candidates at 1,662 um
-------------------------------------

The netlist with the extra candidates has 93,670 cells and 26,432 registers (86,380 and 24,219 before). After the scan swap the cells take 1,255,383 um², 61.9% of the rows at 1,662 um, and the floorplan check fails its 56% ± 3% target. With the channel caps raised to 50% global routing stopped again, now at the south row, where lane logic had spread into the table channels:

Global routing stopped as before: 1,536 nets had to cross the edge of the area from (496.8, 0.0) to (3300.0, 462.3) um, across 1,083 tracks, and 29,673 tracks were over the adjusted capacity.

Two more balances of the channel and margin caps gave 30,719 and 26,243 tracks. The die was then fixed again from the new area, as the specification's floorplan section derives: 1,728 um high, 5,702,400 um², 56.2% by the floorplan check. That is over the locked goal of 5,490,000 um², which was derived before the change, and ``goals`` stays open.

r19 to r21: 1,728 um
--------------------

r19 (queue and table channels at 35%, margins at 50%) had 9,201 tracks over, 4,400 of them in the west margin and 3,800 in the table channels. The nets there belonged to lane 0 in the margin and lane 1 in the table channel: lane logic that spilled out of the band, on vertical tracks that the tables' side pins, the clock branches and the APB wires need. Its detailed route still had 630 violations after seven iterations and was stopped.

r20 capped the table channels at 15% and the west margin at 25%, and left the east strip at 50%, where no overflow was seen. The overflow moved into the band and stayed at 9,264 tracks, and detailed routing ended clean. After the ECO it missed setup by 0.363 ns, and the worst recovery path ran from the arbiter's reset stage at x = 1,256 um through a chain of 30 buffers to the free map at x = 2,700 um.

r21 moves each unit's reset stage and its test bypass to the centre of the flops that it resets before the repairs. The chains went, recovery met with 1.9 ns to spare, and the overflow fell to 5,649 tracks, because the chains had crossed the band in its busiest rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Start util.
     - Band density
     - Overflow (tracks)
     - Detailed route
     - Setup after ECO (ns)
   * - r15
     - 3,300 x 1,700
     - 53.2%
     - not read
     - 7,087
     - 0
     - +0.111
   * - r17
     - 3,300 x 1,662
     - 56.3%
     - 77.5%
     - 13,137, stopped
     - not run
     - not run
   * - r18
     - 3,300 x 1,662
     - 61.9%
     - 79.5%
     - 29,673, stopped
     - not run
     - not run
   * - r19
     - 3,300 x 1,728
     - 56.2%
     - 72.5%
     - 9,201
     - 630, stopped
     - not run
   * - r20
     - 3,300 x 1,728
     - 56.2%
     - not read
     - 9,264
     - 0
     - -0.363
   * - r21
     - 3,300 x 1,728
     - 56.2%
     - 74.7%
     - 5,649
     - 0
     - -0.192

The overflow is still above zero. Its largest part is on met2 (vertical) in the band, where the lanes sit at about 75% density. The quick global routes and r17 to r21 ran in ``build/o1`` to ``build/o4`` and ``build/e0`` to ``build/e5``, which are not kept.
