r4: test_mode paths and antenna repair on the clock
===================================================

Two faults of the flow, not of the design, set the worst slack of r1 to r3.

The layout reads the functional SDC with the scan pins free, so that shift paths get hold repair. That leaves ``test_mode`` free as well, and the reset bypass in ``spf_reset_sync`` was then timed as a one-cycle path from ``test_mode`` and ``rst_n`` into every reset pin of the block:

The layout's worst path ran from ``test_mode`` to the reset pin of ``u_arbiter.u_head_sets.filled[178]``, with -2.713 ns of slack, which would need a ``clk`` period of 12.236 ns.

Both modes of the constraints hold ``test_mode`` by case analysis, so the layout now sets it to 0 as well (``hold_test_mode`` in ``flow/procs.tcl``). The constraints themselves are unchanged. In r3 a false path from the pin was used first, which left the ``rst_n`` paths through the bypass in place.

The antenna repair after global routing added repeaters, load gates and diodes on clock nets, which changed the tree after it was balanced. In r3 the clock nets were held during the repair and then given diodes alone, which put 1,935 diodes on them and raised the register clock-pin slew at the global route to 0.245 ns. Since r4 the clock nets get metal bridges alone (``repair_antennas_outside_clocks`` in ``flow/corners.tcl``), and the detailed router cured the rest.

=============================  ============  ==============
Extracted, slow corner         r3            r4
=============================  ============  ==============
setup WNS / TNS                -1.42 / -318  -2.03 / -316
clock insertion delay          not run       4.26 ns
clock skew                     not run       0.86 ns
worst clock slew               not run       0.70 ns
=============================  ============  ==============

The remaining setup misses of r4 were reset recovery paths through chains of 33 to 36 slew buffers from the synchronizer in the north-west corner (see r6), and long detours on ranker and arbiter paths. r4 was also the first run checked on extracted parasitics, and the tree's inner nets came out 30% slower than the tree builder had estimated.
