r1: clock tree cell families
============================

The trunk from the ``clk`` pin to the branch point was rebuilt from two ``clkbuf_16`` buffers into a pair of ``clkinv_16`` inverters. At the aged slow corner an inverter drives the 820 um trunk stage in about half the time of a buffer (0.35 ns against 0.62 ns into 0.30 pF), and the pair keeps the polarity. ``insert_buffer`` refuses inverters, so ``flow/cts.tcl`` makes and wires the two cells itself.

With an inverter in the clock path the tree builder kept the whole tree to the ``clkbuf`` family, so that every path from the clock to its registers would be built alike. Its log put the cost at 30% of the tree's latency, and gave 4.77 to 5.04 ns of latency, 278 ps of skew and 160 ps of slew at the worst register.

The tree is now built from an explicit cell list (``clock_tree_cells`` in ``flow/settings.tcl``: ``clkbuf``, ``clkinv``, ``buf`` and ``inv`` in drive 2 to 16).

=====================================  =============  =============
Tree builder estimate (slow corner)    r1             with the list
=====================================  =============  =============
latency                                4.77-5.04 ns   3.51-3.64 ns
path depth                             15-19          12-15
=====================================  =============  =============

The rest of r1 was routed only to see the trunk. The trunk hook had no effect in this run (see r2), and setup at the global route was -2.67 ns, almost all of it on paths from ``test_mode`` (see r4).
