r10: hand-split reset tree, balanced leaves, ECO
================================================

r10 is the first run through every stage to the GDS and the picture. It adds three things to r7.

The reset net of ``clk`` is split by hand before ``repair_design``: 18 regions of the core (6 columns, 3 rows) each get a ``buf_16`` at the centre of mass of their reset pins, and the regions of each third of the core are driven by one more ``buf_16``. The buffers are held with ``dont_touch``, since the repairs otherwise took them out again (6,910 buffers removed) and rebuilt the chains. ``test_mode`` is held at 0 in detailed placement too. With the synchronizer at the centre, that stage had timed the bypass from the ``test_mode`` pin over 1.6 mm:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_egress.sp_data[44]$_DFFE_PP0P_
                                     11.293   data arrival time

After the tree builder, leaf buffers whose sinks all arrive more than 0.25 ns before the latest sink get a ``clkbuf_2`` ahead of them (3 cells in r10). The tree aimed at 0.25 ns on its inner nets.

============================  ==============  =============
Slow corner                   r7              r10
============================  ==============  =============
setup at detailed placement   +0.13 ns        +0.10 ns
setup after finish            -1.58 / -19.4   -0.53 / -2.6
setup after ECO               not run         -0.39 / -1.1
hold after ECO (fast)         not run         +0.069 ns
insertion delay               4.17 ns         4.39 ns
skew                          0.48 ns         0.35 ns
worst tree slew               0.44 ns         0.56 ns
clock pins at typical         140 ps          164 ps
============================  ==============  =============

Routing ended with no violations and no antenna fault, in the route stage and in the ECO. The global router still reported 7,603 tracks over the adjusted capacity on 5,125 edges, each of which still had free tracks.

Most of it is vertical, in the 72 um channels between the south row's SRAMs (x 2718 to 2790 um and 1614 to 1686 um). The row fills the core from edge to edge, so the channels cannot be widened in this floorplan. Smaller layer adjustments (0.2 on met1, 0.1 on met2) left 1,284 tracks.

The slews over the limit are on the root buffers of seven clock gates' subtrees (``clkbuf_0__000814_`` and others, 0.40 to 0.56 ns). Those nets are trunk nets, and the tree builder's estimate leaves out the double width of the trunk rule. Sizing them up in the ECO fixed the slew but moved their subtrees earlier, and the skew rose from 0.35 to 0.80 ns with 28 cells sized up, so r11 sizes only the cells above 0.39 ns.

Stage times (8 threads): detailed placement 13 s and 1.1 GB, tree 33 s and 1.9 GB, routing 147 s and 2.5 GB, finish with extraction 18 s and 1.9 GB, ECO 39 s and 2.9 GB.
