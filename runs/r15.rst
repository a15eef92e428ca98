r15: unit reset stages and registered head lookups
==================================================

r15 is the layout at commit ``97e26c3``. Two RTL changes and the scan port gates of ``r14.rst`` went into it.

The arbiter and ranker paths of s1 and s2 ran through the head sets' lookup mux. The ranker's list link is now registered inside the head sets and joins the store word in the same cycle as before, and the arbiter registers the chosen score before the lookup. The first layout with these changes then missed by 0.97 ns on recovery from the ``clk`` reset synchronizer to reset pins all over the die:

.. code-block:: text

   u_arbiter.u_head_sets.filled[146]$_DFFE_PP0P_/RESET_B   13.23   14.20   -0.97 (VIOLATED)
   u_ingress_u.link_ready$_DFF_PP0_/RESET_B                 13.16   13.92   -0.75 (VIOLATED)
   u_ranker.lane_entry[123]$_DFF_PP1_/SET_B                 12.99   13.66   -0.67 (VIOLATED)

One reset net reached about 24,000 flops, and the repairs had built it from chains of ``clkbuf_1`` and ``buf_2`` cells between the hand-placed region buffers. Each unit now takes the release through a register of its own (``spf_reset_stage``), which the placer puts with the unit, so the long net has fifteen loads. Units leave reset one edge later, which the interface specification now states.

=================================  =============  ============
Extracted, flow's rules            r14            r15
=================================  =============  ============
setup WNS / TNS, slow, after ECO   -0.536 / -2.0  +0.111 / 0
hold WNS, fast                     +0.112         +0.097
router violations, antennas        0, 0           0, 0
overflow after routing (tracks)    6,386          7,087
insertion delay, slow              4.29 ns        4.13 ns
skew, slow (SRAM pins included)    0.68 ns        0.62 ns
worst tree slew, slow              0.49 ns        0.44 ns
trunk exceptions                   959            1,505
=================================  =============  ============

The whole sign-off run on r15 (s3, ``build/signoff/full_f2``) passed slack in every mode and corner. It failed ``electrical`` on eleven data pins at the slow corner, up to 0.976 ns against 0.75 (``load_slew37638/A``), which the flow's extraction had read under the limit. An ECO with a 20% slew margin (r16, sign-off run ``build/signoff/part_f3``) left 14 pins over, up to 0.951 ns, and lost the removal margin of ``presetn`` in shift mode (-0.227 ns), so it was not kept and r15 stands as the final layout. DRC and LVS passed on r15, and ``record`` failed because ``runs/signoff.csv`` is not written yet.

The trunk check still fails. The detailed router leaves trunk wires on met1 and met2 near pins and narrows double-width wires where it cannot keep the double spacing, and the clock slew at the slow corner is over 0.40 ns on six pins.
