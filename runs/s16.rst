s16: the whole sign-off run of the lead limit from tags
=======================================================

s16 is ``make signoff SIGNOFF_ARGS=--record LAYOUT_THREADS=7 SYNTH_THREADS=7`` in a clean clone of commit ``d391b27``, with ``build/`` linked to an empty folder and HOME empty. It ran from 03:44 to 05:30, beside CI's run of the same commit for its first 25 minutes. Its synthesized netlist and detailed placement equal t76's, and so does its finished database (``finish.odb``), so it is t76 with the ECO of ``587c50f`` (``runs/t75.rst``). The ECO added 332, 39 and 32 delay cells in its first three rounds and 11 more ahead of capture groups, split 12 gate copies, and its fourth round was not needed.

.. code-block:: text

   PASS  slack        48 of 48 items passed, 509 s
   PASS  clocks       16 of 16 items passed, 1000 s
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  lvs          11 of 11 items passed, 2158 s
   PASS  drc          3 of 3 items passed, 3523 s
   SIGNOFF PASS spf_former: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup at the aged corner read +0.026 ns, on ``u_ranker.pick_score[1]`` to the head sets' ``write_next[5]``. Func hold read +0.104 ns at ff, and removal in shift mode +0.327, +0.160 and +0.106 ns at the slow, typical and fast corners. The worst data slew was 0.599 ns, at lane 0's table address. The register clock pins read at most 138.51 ps at typical, and sign-off's skew figure is 0.524 ns. The static IR drop read 29.4 mV (1.84%) on VDD and 26.5 mV (1.66%) on VSS, both at the store's south-east corner, and power 272.0 mW. ``--record`` wrote s16's figures into ``runs/signoff.csv``.

The project's own checks after it:

.. code-block:: text

   clock tree   slow func and shift: PASS (insertion 3.779 ns, skew 0.596 ns, worst slew 0.352 ns)
                typical func and shift: FAIL clk: 2 clock pins over 150.0 ps at typical; fast: PASS
   trunk        FAIL 880 trunk nets, 493 exceptions
   aged timing  func setup worst slack -0.031 ns, hold and removal 0.367 ns (late-only ageing)
                shift setup worst slack 5.639 ns, hold and removal 0.216 ns (late-only ageing)
   scan         8 passed, 0 failed
   reset        RESET XCHECK PASS
   bench        12 runs, 0 failed

``make signoff`` therefore ended with an error, from the typical clock-pin, trunk and late-only checks. The late-only miss is the path that sets sign-off's setup figure. Its capture register sits 550 um south of its logic. The ECO's delay cell ahead of its clock group gained 0.156 ns there, and the late-only derates read the path 0.057 ns worse than sign-off's aged corner. The two clock pins at 150.0 ps hang from a gate copy that the ECO split, and read 138.51 ps on sign-off's extraction.

Against s15
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - s15
     - s16
   * - sign-off verdict
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup at the aged corner
     - +0.071 ns
     - +0.026 ns
   * - worst hold or removal
     - +0.081 ns (shift-mode removal at ff)
     - +0.104 ns (func hold at ff)
   * - late-only ageing, func setup / hold
     - +0.008 / +0.300 ns
     - -0.031 / +0.367 ns
   * - late-only ageing, shift hold and removal
     - +0.180 ns
     - +0.216 ns
   * - insertion / skew, slow, own check
     - 3.751 / 0.517 ns
     - 3.779 / 0.596 ns
   * - register clock pins, typical, own check / sign-off
     - 145 / 141.5 ps
     - 150.0 (FAIL) / 138.51 ps
   * - trunk exceptions
     - 508 on 857 nets
     - 493 on 880 nets
   * - overflow
     - 9,543 tracks
     - 9,732 tracks
   * - synthesized standard cells
     - 93,467
     - 94,514
   * - IR drop, VDD / VSS
     - 1.84% / 1.66%
     - 1.84% / 1.66%

The views were built from s16's build folder, each corner in its own session, and ``make accept-views`` passed: mean ``clk`` arrival 2.767 ns at the slow corner (1.476 and 0.998 ns at typical and fast), budget slack +0.945 ns at ``v_data[49]`` and +1.816 ns at ``sp_data[24]``, an output gap of 0.117 ns, and the early arc up to 0.141 ns below the late one at ``sp_data[46]``. No release-bar run was made on s16.
