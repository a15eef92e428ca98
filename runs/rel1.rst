rel1: release run of release 1.0
================================

The release run is ``make signoff`` in a clean clone of commit ``ed5cc56``, with ``build/`` linked to an empty folder. It derived the aged corner, synthesized, laid out through the two ECO rounds and the GDS, ran the whole sign-off and then the project's own checks, in 63 minutes (eight router threads). Its final DEF equals that of r31 line for line, so r31 is the release layout.

.. code-block:: text

   PASS  crossings    8 of 8 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        1 of 2 items passed
         fail die_area_um2: 5.7024e+06 (at most 5.49e+06) [open: ...]
   PASS  record       17 of 17 items passed
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   cell_area_um2=1.4954e+06 wire_length_um=6.844e+06 power_mw=264.84 setup_slack_ns=0.17311
   hold_slack_ns=0.095473
   SIGNOFF OPEN spf_former (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

The project's own checks in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree, slow corner, func and shift
     - FAIL: ``clk`` insertion 4.484 ns, skew 0.602 ns with the SRAM clock pins, 11 tree pins up to 0.411 ns; ``pclk`` 4 tree pins up to 0.438 ns
   * - clock tree, typical and fast corners
     - pass: worst tree slew 0.261 ns at typical, register clock pins at most 117 ps
   * - trunk layers
     - FAIL: 582 exceptions on 1,375 trunk nets
   * - late-only ageing setup
     - pass, +0.141 ns
   * - scan shift on the routed netlist after the ECO
     - pass, 8 chains (3,762 to 3,763 flops in the ``clk`` chains, 93 in the ``pclk`` chain); the copy with a bypassed flop fails on its chain alone
   * - reset from unknown state
     - pass; the copy without the egress count reset fails on ``sp_valid``
   * - bench
     - 12 runs, 0 failed

``make signoff`` therefore ended with status 1. Every miss is listed in ``signoff/pending``.

``signoff run signoff/spf_former.toml --release`` followed on the same layout, in 42 minutes. Under the release bars an open item fails, so the open die-area goal failed it:

.. code-block:: text

   PASS  drc          3 of 3 items passed
   FAIL  goals        1 of 2 items passed
         fail die_area_um2: 5.7024e+06 (at most 5.49e+06) [open: ...]
   PASS  record       17 of 17 items passed
   SIGNOFF FAIL spf_former (not signed off): 29 passed; failed: goals
