s4: fourth whole sign-off run, on r27
=====================================

s4 is ``signoff run signoff/spf_former.toml --record`` on layout r27 (commit ``81467a5``), in ``build/signoff/spf_former``. It took about 50 minutes, most of it in DRC, and wrote ``runs/signoff.csv``.

.. code-block:: text

   FAIL  crossings    6 of 7 items passed
         fail reset/rst_n: presetn to u_apb_slave.prdata[0]: stage 1 of 2 (u_apb_slave.prdata[0]) must feed
         one flip-flop of its own clock and nothing else ... and 82 more
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60_aged: 1 pins over; worst u_store.u_sram_hi.u_macro/addr1[3] 0.8193 ns
   FAIL  drc          3 of 4 items passed
         fail rule/ct.1_b: 44 of 'ct.1_b : maximum length of mcon : 0.17um' at (2645.35, 727.35) ...
   OPEN  goals        1 of 2 items passed
         fail die_area_um2: 5.7024e+06 (at most 5.49e+06)
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row spf_former:record: remove the row
   figures: bench_pair_cycles=256 bench_slice_cycles=322 synth_cells=93658 die_area_um2=5.7024e+06
   setup_slack_ns=0.17932 hold_slack_ns=0.09571 power_mw=264.81
   SIGNOFF FAIL spf_former (not signed off): 25 passed; failed: crossings, drc, electrical, record; open: goals

``slack`` (48 of 48 in both modes at all three corners), ``clocks``, ``ir`` on both rails, ``lvs``, ``equiv``, ``rtl``, ``gatesim``, ``routing``, ``antenna``, ``coverage`` and ``mutants`` passed.

Crossings. ``presetn`` reached the APB slave's data registers and the bridge's held registers through data logic. The bridge's ready is the reset of its ``pclk`` half, which ``test_mode`` takes from ``presetn`` and functional mode from the ``clk_running`` synchronizer. Synthesis had merged that select into an ``a222oi`` of the slave's logic, where case analysis on ``test_mode`` no longer blocks the ``presetn`` input. Keeping the select as one mux cell (the net held in synthesis) gave a netlist whose placement overflowed by 12,408 tracks and whose detailed route stood at 32,881 violations after six iterations (r28), so it was taken back. The crossing is now listed in the sign-off configuration as scheme ``other``, with its reason, ahead of the reset entry, and ``crossings`` passed 8 of 8 items on r30.

Electrical. The store's read address pin read 0.82 ns where the flow's timer read under 0.75 ns. A repair target of 0.65 ns in the flow's SRAM views was tried and never took effect, because synthesis did not depend on the derived views' stamp, so the views were not derived again when their script changed (now mended). The ECO's second round now puts a buffer beside each SRAM address or mask pin whose slew passes 0.55 ns in the flow's timer (three on r30), and ``electrical`` passed 19 of 19 items on r30.

DRC. All 44 markers lie on the set pin of ``sdfstp`` flops, 22 of them in the ranker's new set registers. The pin's gate input joins met1 through a contact that the kit's abstract leaves out (6.64 to 6.81 by 1.445 to 1.615 um in the cell, read from the kit's GDS). The router's own contact on the gate input beside it merged with that one into a contact 0.295 um long. The flow now reads a run-time copy of the cell LEF (``scripts/cell_lef.py``) that marks the hidden contact as an obstruction. On r27, 22 of the 1,381 set flops had a router contact within 0.36 um of the hidden one, which matches the 44 markers (two edges each). On r31 none had.

Record. The run read the pending list before its ``record`` row was removed, and the check found nothing under that row. The figures were written.
