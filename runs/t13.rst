t13 to t24: copied clock gates proved, and the clock tree placed by script revised
===================================================================================

The tree placed by script of t6 to t12 left the flow because the equivalence job could not pair its copied clock gates. This record covers the job that pairs them, the tree planned again from the causes that t6 to t12 left, its review, and the builds of that tree. The tree reached 81 to 147 trunk exceptions on 416 to 495 trunk nets after the ECO (852 on release 1.3), and 245 to 258 where the ECO added 143 to 323 delay cells, but no build met all the clock limits and setup together (the nearest, t21, missed skew by 4 ps, tree slew on 9 pins and the typical clock-pin slew on 11 pins), so the flow on main keeps release 1.3's tree. The tree's flow is commit ``7323d34`` (t20), t21 to t24 change its settings or steps as the table says, and the commit after it takes the flow back.

Equivalence with copied gates
-----------------------------

The job of release 1.3 compared in mode ``replace`` with free registers and ended with no answer on t11's netlist. The checker's keys ``registers: paired``, ``cloned_gates: allow`` and ``clock_gates: as_enables`` were tried on t12's final netlist (the t11 tree with the leaves kept at their size, 680 copies), on release 1.3's final netlist (s7, no copies) and on t20's (2,172 copies), with 4 threads unless given.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Claim
     - Verdict
     - Time, memory
   * - t12
     - paired, cloned gates
     - ``EQUIVALENT`` (exit 0)
     - 25 s, 1.9 GB
   * - t12
     - paired, cloned gates, gates as enables
     - ``EQUIVALENT``
     - 44 s, 2.6 GB
   * - s7
     - paired, cloned gates (2 threads)
     - ``EQUIVALENT``
     - 34 s, 2.0 GB
   * - s7
     - paired, cloned gates, gates as enables
     - ``EQUIVALENT``
     - 29 s, 2.6 GB
   * - t20
     - paired, cloned gates
     - no answer (exit 2): 2,268 gate registers without partner, 3,405 points not decided
     - 20 s, 1.0 GB
   * - t20
     - paired, cloned gates, gates as enables
     - ``EQUIVALENT``
     - 31 s, 2.6 GB

t20's copies come in three sizes after the balance (203 sdlclkp_1, 992 sdlclkp_2 and 977 sdlclkp_4), and the copies of t12 were all sdlclkp_4. The job now holds all three keys (``tools/README.rst`` says what a pass under it claims and leaves out). The pass line of each run names what it lets off: inputs held at ``scan_en = 0`` and ``test_mode = 0``, ``control_rule: off``, copies taken to power up alike, and gates standing for enables.

Both bad inputs fail the job. The first ``and2`` of the netlist turned into an ``or2``, and the first copied gate given the enable of a gate with another enable source (``make equivalence-fault-gate``), ended as ``Found difference: NOT VERIFIED (INCONCLUSIVE: unmatched-registers)``, exit 2, with the differing points and the suspect cells named.

.. list-table::
   :header-rows: 1

   * - Netlist and fault
     - Claim
     - Verdict
     - Time
   * - t12, and2 to or2
     - paired, cloned gates
     - found difference, exit 2
     - 167 s
   * - t12, copy on another enable
     - paired, cloned gates
     - found difference, exit 2
     - 176 s
   * - t12, and2 to or2
     - all three keys
     - found difference, exit 2
     - 229 s
   * - t12, copy on another enable
     - all three keys
     - found difference, exit 2
     - 242 s
   * - s7, and2 to or2
     - paired, cloned gates (2 threads)
     - found difference, exit 2
     - 56 s

Sign-off's own checks were run on t12's layout with ``signoff run signoff/spf_former.toml --only equiv,rtl`` and an output folder of their own. ``equiv`` passed 6 of 6 items in 54 s, and ``rtl`` passed 7 of 7 in 410 s, with the note that 41 of 80,088 compare points (products in the lanes' residual weights and slopes) rest on 20,000 random cycles. The run took 420 s and 4.5 GB. These checks were not run on t13 to t24.

The plan and its review
-----------------------

The plan (the tree section as it stood before the build) put one leaf cell on every path: a gate copy or a leaf buffer that drives the clock pins itself, below eight inverters. Leaf groups are bounded by pin count and span from the typical corner's 150 ps, columns and column halves hold equal counts, and the pins under the south row hang from drivers in the gaps. One reviewer, given the requirements and that plan, built its groups from the placed sinks of release 1.3 and worked five cases through the Liberty tables. The review ran alongside the first trials of the tree stage and the build of t13, so t13 follows the plan as written, and t14 on take the review's fixes. The twelve faults found are rows C7 to C18 of the design review. The serious ones were the column inverters' load (481 to 1,187 fF against about 370 fF for 0.40 ns), 6,466 leaf cells from halving at medians (1,041 with one pin), 1.21 ns of skew from uneven lower levels, and the gap regions making their host columns the latest.

Builds
------

All builds start from release 1.3's placed database (the same netlist and stages up to ``detail_place``), and t14 on include the review's fixes. Ahead of the first route, twelve trials of the tree stage alone were judged on placement estimates. They set the leaf bound (10 pins within 60 um gave 6,466 leaf cells and 7 clock pins over 150 ps at typical, 16 within 100 um gave 4,657 over), the taps (clkinv_16 taps and two column-half drivers per half passed 0.40 ns on the column nets, clkbuf_16 taps and column-half drivers added 0.16 ns of insertion), and the tap span (a tap reaching into a north channel read 0.52 ns). After the ECO each build was read with the trunk check and the clock-tree check, both at every pin and with the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunk check
     - Slow corner: insertion / skew / worst tree slew
     - Typical clock pins
     - Setup / hold
   * - t13
     - the plan before the review, gaps on band columns
     - 291 on 405 nets (finish, no ECO)
     - not read
     - not read
     - -0.398 / not read (finish)
   * - t14
     - the review's fixes (C8, C10, C12, C16), 9 pins within 70 um a leaf, balance by size on arrivals
     - 90 on 383 (finish)
     - quarters 0.413 to 0.425 ns in the ECO's first round, then not kept
     - not read
     - -0.247 / +0.066 (finish)
   * - t15
     - t14 with the trunk held in the whole signal route
     - 110 on 418
     - 4.394 / 0.686 / 0.423 ns (37 pins)
     - 161 ps (20 pins over)
     - -0.466 / +0.080
   * - t16
     - the gaps on a driver beside the quarters, column drivers 40% towards their quarter (C11)
     - 81 on 422
     - 4.290 / 0.572 / 0.457 ns (21 pins)
     - 160 ps (16 pins)
     - +0.028 / +0.107
   * - t16b
     - t16 with the leaves and taps kept at their sizes
     - 107 on 440
     - 4.305 / 0.556 / 0.462 ns (22 pins)
     - 153 ps (1 pin)
     - -0.142 / +0.103
   * - t17
     - t16 with the gap columns pulled as well, 8 pins a leaf, leaf balance within 0.20 ns
     - 250 on 701 (304 delay cells)
     - 4.406 / 0.697 / 0.433 ns (29 pins)
     - 150 ps
     - -0.069 / +0.104
   * - t17b
     - t17 with the trunk held in the whole signal route
     - 258 on 720 (323 delay cells)
     - 4.419 / 0.686 / 0.432 ns (29 pins)
     - 145 ps
     - -0.307 / +0.104
   * - t18
     - t17 with 9 pins a leaf
     - 139 on 416 (31 delay cells)
     - 4.354 / 0.644 / 0.426 ns (9 pins)
     - 158 ps (2 pins)
     - -0.332 / +0.110
   * - t19
     - t18 with 16 leaf cells a tap, six taps a driver, and the ECO's smaller leaf cells
     - 245 on 699 (143 delay cells)
     - 4.414 / 0.760 / 0.460 ns (18 pins)
     - 161 ps (2 pins)
     - -0.078 / +0.104
   * - t20
     - t18 with the ECO's smaller leaf cells (331), clkbuf_2 the smallest (commit ``7323d34``)
     - 127 on 416 (31 delay cells)
     - 4.354 / 0.676 / 0.427 ns (9 pins)
     - 158 ps (2 pins)
     - -0.332 / +0.110
   * - t21
     - t20 with the leaf balance within 0.22 ns at the tree stage, as in t16, and no smaller leaf cells in the ECO
     - 100 on 419 (34 delay cells)
     - 4.334 / 0.604 / 0.420 ns (9 pins)
     - 161 ps (11 pins)
     - +0.148 / +0.110
   * - t22
     - t21 with smaller taps under column-half nets over 0.33 ns on estimates (22 taps), and in the ECO larger leaf cells where the clock pins read over 0.20 ns (215 cells)
     - 147 on 473 (88 delay cells)
     - 4.354 / 0.644 / 0.424 ns (27 pins)
     - 152 ps (1 pin)
     - -0.931 / +0.108
   * - t23
     - t21 with clkinv_16 taps, to test the cause of the exceptions at the taps' pins
     - 57 on 385 at finish, 90 on 429 after the ECO (44 delay cells)
     - 4.315 / 0.634 / 0.496 ns (46 pins)
     - 159 ps (15 pins)
     - +0.021 / +0.111
   * - t24
     - t23 with four taps to a column-half driver, two or three drivers a half
     - 95 on 495 (73 delay cells)
     - 4.346 / 0.747 / 0.446 ns (26 pins, at column-half driver inputs)
     - 156 ps (24 pins)
     - -0.015 / +0.111

The global route left 9,340 to 10,164 tracks of overflow on every build but t19 (14,147), against 6,250 on release 1.3, and the detailed route ended with no violations on all of them. The fast corner passed the clock-tree check on t17 and t20, and pclk passed at every corner on every build that was read (1.42 to 1.45 ns of insertion delay, 91 to 157 ps of skew). The shift mode was not read.

What is left
------------

Skew. On t20 the clock pins' arrivals span 3.81 to 4.27 ns between the 1st and 99th percentiles, and the tails reach 3.68 and 4.35 ns. The early tail is the south gaps' branch, which is light at every level (one or two loads on its column and quarter drivers, four to eight leaf cells a tap), and leaf groups of one to three pins. The ECO's delay cells serve only leaf buffers, and every delay cell is a new trunk net that the ECO routes after the trunk pass: the 304 of t17 brought 318 more trunk nets and most of its 250 exceptions. Making early leaf cells smaller in the ECO (t19, t20) did not move the tails, and t21, without it, missed the skew limit by 4 ps. Setup follows the skew: t15's worst path runs between two column-half drivers of column 4 whose delays differ by 0.16 ns.

Tree slew. The column-half nets carry eight clkinv_8 taps and up to 700 um of trunk where a column half reaches into a north channel, and read 0.420 to 0.433 ns. clkinv_16 is the largest inverter, so the ECO cannot size these drivers up. Smaller taps under the nets that read over 0.33 ns on estimates (t22) moved the miss to another column half and cost 1.1 ns of setup.

Trunk exceptions. At t14's finish, 45 of the 90 are tapered met3 and met4 pieces, all but one under 5 um. 25 of the exceptions lie more than 3 um from the net's own pins, as short jogs in the middle of a wire, and 66 lie at pins: 41 at the taps (305 cells, with an input and an output on the trunk rule), 16 at the 4,129 leaf cells and 9 at the larger drivers. At 5.98 um a clkinv_8 does not hold both via stacks with their double-spaced met3 wires, and one of them leaves through met2 into the next row. The router's own taper box, three li1 pitches (1.38 um) round a pin's access points on li1 and met1, marks only the access pieces, and the router's own setting that turns the taper off is not kept. With clkinv_16 taps, 11.04 um wide (t23), the exceptions at finish fell from about 90 to 57, the vias outside the cells from 20 to 5 and the met1 and met2 wires from 21 to 5, which bears out that cause. But eight clkinv_16 inputs (38 fF each) took the column-half nets to 0.496 ns. The ECO then added 33 exceptions, on its 44 delay cells and the nets that it routed again.

West zone. Holding the trunk in the whole signal route gave 89 exceptions against 90 at t14's finish and 258 against 250 after t17's ECO, so with this tree the west zone changes the count little. The data detours that the full hold caused in s6 were not measured on these builds.

Overflow. The tree adds about 4,500 cells in the band (2,172 gate copies, 1,633 leaf buffers, 305 taps), and the overflow rose by about 3,800 tracks.

Next steps
----------

- Taps as wide as clkinv_16 with a light input, so that the tap pins stay clean (t23) and the column-half nets stay within the limit. Two drivers for each half (t24) only moved the slew miss up to the column nets.
- Column halves cut by opening, with each north channel a region of its own, so that no column-half net reaches 700 um into a channel.
- The south gaps' branch given the counts of a band branch, for example one south region for each quarter fed through its middle gap, so that it no longer runs ahead.
- A balance in the ECO that needs no new trunk net, since every delay cell is routed after the trunk pass.

Not run
-------

The sign-off command, the views and the scan shift test were not run on t13 to t24. The clock-tree check was not run in the shift mode, and at the fast corner only on t17 and t20. No clock picture was made of these trees.
