r2: trunk layers in detailed routing
====================================

In r1 the router's per-net layer command was given the trunk nets as separate arguments, and it took only the last one. ``report_net_routing`` listed two nets:

.. code-block:: text

   0 of 2 nets miss.

With the 1,073 names passed as one list, the same report listed every trunk net, and after routing the trunk check fell from 9,269 exceptions to 883. The check itself was rewritten in this run. It used to pass a met1 or met2 wire whose two ends lay in two different cells of the net, skip vias and metal patches altogether, and allow 1 um around every cell. Now a shape off met3 and met4 must lie inside the outline of one cell of the net.

=======================  =====  =====
Trunk check exceptions   r1     r2
=======================  =====  =====
wires on met1 or met2    5,037  142
vias off met3-met4       3,938  116
patches on met1, met2    108    8
tapered met3, met4       186    617
total                    9,269  883
=======================  =====  =====

The tapered wires that remain are where the router could not keep the double spacing. Its log counted 1,638.5 um of wire on 121 nets that could not keep the non-default rule away from pins and was written at the default width.

Most of them lay around the west branch drivers and in the lane area of the band (x 900 to 1200 um, y 600 to 900 um). Rerouting only the trunk nets with tapering disabled, or routing them first, gave the same wires.
