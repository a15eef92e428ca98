r22 to r27: data slew at sign-off, the raw reset and the second ECO round
=========================================================================

Sign-off run s3 on r15 failed ``electrical`` on eleven data pins at the slow corner, up to 0.976 ns against 0.75, where the flow had read every data pin under the limit:

.. code-block:: text

   slew/func/ss_100C_1v60_aged: 11 pins over; worst load_slew37638/A 0.9762 ns (at most 0.75),
   load_slew37637/X 0.9664 ns (at most 0.75)

Net by net
----------

The same final DEF of r15 was timed in OpenROAD's timer twice, once with the flow's slow SPEF and once with sign-off's:

.. list-table::
   :header-rows: 1

   * - Pin or net
     - Flow's SPEF
     - Sign-off's SPEF
   * - ``load_slew37638/A``, slew
     - 0.941 ns
     - 0.976 ns
   * - ``antbuf43392/A``, slew
     - 0.801 ns
     - 0.826 ns
   * - ``net35064`` (``load_slew37637/X`` to ``load_slew37638/A``), wire capacitance
     - 0.209 pF
     - 0.216 pF
   * - ``net35063``, wire capacitance
     - 0.246 pF
     - 0.252 pF

The two extractions differ by about 3% on these nets, which does not explain the miss. The flow's own ECO report listed none of these pins. All eleven sit on the buffer tree of ``test_mode``, which drives the test bypass of every reset stage. The flow holds ``test_mode`` at 0 by case analysis, so that timing takes the functional reset path, and the timer then leaves the constant net out of the slew and load repair. Sign-off reads the limits on every net.

The repairs now run with the port free (``repair_limits`` in ``flow/procs.tcl``), and timing still holds it. On r21 sign-off's ``electrical`` passed 20 of 20 items, and its pending row was removed.

r22: the raw reset
------------------

r22 added the clock gates at their largest size and the trunk routed ahead of the signal nets. Its finish stage missed by 2.392 ns on the path from ``rst_n`` to the synchronizer's test bypass at the band centre, which the repairs had built from 45 buffers over 1,700 um (``set_max_delay`` of one ``clk`` period from the resets). Two ``buf_16`` repeaters, halfway and at the centre of the loads, now carry it, held from the repairs.

r23 to r27: the second ECO round
--------------------------------

r23 met setup (+0.079 ns after the ECO) and hold (+0.100 ns), and sign-off's ``slack`` passed 48 of 48 items, with the hold of ``scan_in[2]`` in shift mode at the fast corner mended. That one had missed by 0.038 ns on r21, because the flow's SDC gave the scan ports no delay, so the flow's hold repair never saw them; the flow's constraints now give the scan ports the shift mode's hold budget. ``electrical`` failed on five pins:

.. code-block:: text

   slew/func/ss_100C_1v60_aged: 5 pins over; worst u_queue_u.u_sram_a.rd_data[14]$_DFF_P_/D 1.074 ns (at most 0.75)

The ECO's own report after its routing showed the same pins (1.11 ns). The ECO's repair had put a ``buf_2`` 230 um from the capture register in the west margin, and the new wire took a detour there. The ECO now runs a second round on the first one's wires and parasitics.

Two changes meant for the clock tree were tried on the way and taken back. r24 narrowed the tree builder's balance window from 0.25 to 0.15 ns, which put 178 delay cells ahead of early leaf buffers instead of 56. Its detailed route ended with 374 violations and the extraction refused the layout. r25 aimed the ECO's clock sizing at 0.36 and 0.25 ns instead of 0.39 and 0.27, and the sizing moved the latencies: insertion 4.57 ns and skew 0.78 ns at the slow corner, against 4.50 and 0.61 on r23. In r26 the second round took back the first round's clock sizes (``clkbuf_0__000969_`` returned to ``inv_8`` at 0.48 ns), so the second round now holds the tree cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup / hold after the ECO (ns)
     - Data pins over 0.75 ns in the flow's final report
     - Clock at the slow corner: insertion / skew / worst tree slew (ns)
   * - r21
     - -0.192 / +0.095
     - 0 (sign-off: 0)
     - 4.51 / 0.76 / 0.47
   * - r23
     - +0.079 / +0.100
     - 4, up to 1.11 ns (sign-off: 5, up to 1.074 ns)
     - 4.50 / 0.61 / 0.44
   * - r26
     - +0.079 / +0.100
     - 0
     - 4.61 / 0.65 / 0.48
   * - r27
     - +0.079 / +0.100
     - 0
     - 4.50 / 0.62 / 0.44

r27 is the layout of the fourth whole sign-off run, s4 (``runs/s4.rst``).
