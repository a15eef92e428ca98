Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and later a second set of cases was raised from the same two documents. Each row gives the failing case, its severity, the fix in the design or the reason for none, and the test or run that covers it. Bench runs are named by their plusargs in ``tb/spf_former_tb.sv``. Layout runs are recorded in ``runs/``. A row whose test or run has not been done says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two list-head sets: full slice A, light slice B, full slice C. C's ranker finds no free set and pairs in about 425 cycles instead of 256.
     - serious
     - a ring of four head sets, and a slice without candidates reaches the arbiter as its tag alone
     - ``test=workload``: full-light-full and full-empty-full sequences, ``FIGURE pair_cycles`` at most 256
   * - R2
     - The candidate needs 65 bits at input precision, and an 8-bit pointer has no end value when a slice owns all 256 entries.
     - moderate
     - y in half strips (12 bits), charge saturated at 12 bits, an end bit per entry, charge 0 as the end-of-slice code
     - ``test=scoring``: largest charges, widest u–v separation, a slice of 256 candidates
   * - R3
     - With fixed alternation the order within a score depends on the count of entries, so a u cluster's second best can leave ahead of its best.
     - moderate
     - each score starts on the list holding its newest entry, so entries leave strictly newest first, and each u cluster's extras and then its four are written, each group worst first
     - ``test=scoring`` and ``test=vectors`` (two to five entries in one score, compared with the reference model exactly)
   * - R4
     - Loading is not hidden, so full slices leave about 294 cycles apart (322 as built).
     - moderate
     - stated in the specification. Double arrays (about 7,700 flops) are not built, since only the pairing time is required.
     - ``test=workload``: ``FIGURE slice_cycles``
   * - R5
     - A reset of one domain alone corrupts or repeats an APB access.
     - serious
     - either reset clears both bridge halves, and an overlapped access ends with PSLVERR
     - ``test=reset_apb`` (``presetn`` in each cycle of a bridge transfer, table read-back), ``test=reset_core``
   * - R6
     - After ``rst_n`` a cut slice passes the tag check, and a tag mismatch that frees all views keeps them misaligned.
     - serious
     - each ingress drops words to its first end marker after reset, and the tag check drops only the views that are behind
     - ``test=reset_core`` (``rst_n`` in mid-slice), ``test=tags`` (lost marker, tag mismatch)
   * - R7
     - Table writes guarded only by the enable bit reach the tables while lanes still read them.
     - moderate
     - table and scoring writes are done only while the former is disabled and idle, otherwise PSLVERR
     - ``test=registers`` (writes during traffic, PSLVERR, output unchanged)
   * - R8
     - One u cluster per cycle leaves extra lanes idle: 384 cycles at three lanes, 256 at five.
     - moderate
     - the mask clear follows ``LANES``, and the specification gives the pairing time for every lane count
     - the reference model's pairing times for one to five lanes (``model/test_spf_model.py``). A bench build at ``LANES`` = 3 has not been run.
   * - R9
     - A 32-level quantization of a wider score takes a worse candidate first.
     - moderate
     - the score itself is 5 bits, and ties follow the stated order
     - ``test=vectors`` and ``test=scoring``
   * - R10
     - The 56% average hid a lane row at about 75%.
     - serious
     - die 3,300 x 1,700 um with a 500 um middle band, and utilization over the rows left after macros, halos and blockages
     - ``scripts/check_floorplan.py``, which also prints the band's own density. On r31 (die 3,300 x 1,728 um): 56.2% over the free rows, and 74.6% in the middle band (480 to 977.5 um, halos excluded), where most of the logic sits under the density caps of the channels and margins.
   * - R11
     - The lane row's horizontal wires exceeded met3, and synthesis would merge the x copies.
     - serious
     - the x loader drives the load bus from the x queue's channel, the band is 500 um, and registers are kept
     - synthesis keeps four x arrays of 1,600 bits each. On r31 the busiest vertical cut of the band (x = 1,591 um) carries 586 routed met3 wires on 731 tracks (``scripts/band_cut.py``), and global routing left 5,295 tracks over the adjusted capacity, mostly on met2 in the band, with detailed routing clean: open.
   * - R12
     - Flush tops of the turned queues left 48 macro pins on the core's north boundary.
     - serious
     - a 20 um hard-blocked strip above the north row
     - floorplan check (north strip kept free) and zero router violations on r15, with sign-off's routing and DRC checks passing (s3)
   * - R13
     - The grid could not reach the turned north macros, and the store's corner dropped 10 to 12%.
     - serious
     - a macro grid lays met5 along the north macros' bars, and met5 covers about a tenth of the core per rail
     - sign-off's grid and ir checks with sources at the west and north strap ends: VSS dropped 2.78% on r14 (s2), and both rails pass on r15 (s3) after the ground bar strap was widened
   * - R14
     - The clock budget used the 0.40 ns slow-corner limit where 150 ps at typical binds.
     - moderate
     - a clock gate drives at most about 16 flops or a leaf buffer, and the trunk branches at the band's centre
     - sign-off's clocks check passes on r15 (s3). The clock-tree script reads 135 ps at typical and 6 pins over 0.40 ns at slow, listed open.
   * - R15
     - The south channel could not carry the tables' APB port.
     - moderate
     - tables mirrored, and port 0 serves both lane reads and idle-time APB access
     - part of the south row's overflow on r15, listed open

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After ``rst_n`` the 4-bit tags can pair views 16 slices apart, since the queues let one view run up to 16 slices ahead of another.
     - serious
     - the lead limit: each link's position is read from the tags of the words that cross it and kept over ``rst_n`` alone. After a reset of both domains it is read from the beat that the sender holds until a word has crossed, and no link takes a beat until all three positions are known. Ready falls while two more beats could take a link's newest slice more than 6 past another link's last ended slice, so that the oldest tags stay within 6 of each other (7 after a lost end marker before an empty slice) for every sequence of resets (commits ``dd72641`` and ``b2e942a``). Where every link is stopped at once, by the lead limit or by a full queue, which consecutive tags never give, each link held by the limit may take its next beat (commits ``cd41fb4`` and ``b2e942a``)
     - ``test=queue``: u sent ahead of held v and x links with one and with two end markers a beat and with slices of up to 12 clusters, then ``rst_n``, and the cases of D1 to D3; u must stop exactly where the limit puts it, no link's place may run more than 6 ahead, ``DROPS`` stays at 6 or below, and every slice started after the reset comes from one sender slice on all three views. ``test=tags`` for the tag check
   * - S2
     - Clearing a bridge half asynchronously to the other clock can change a table address inside the setup window and write an entry that was not addressed. The ``clk`` domain's own ``rst_n`` did the same through the register that enables the table port.
     - serious
     - the bridge's address, data and write registers have no reset, and each half takes the other domain's reset through a synchronizer for assertion as well as release. The register file and the ``clk`` half of the bridge take ``rst_n`` through ``u_config_reset_sync``, which samples it, so the table port changes only at ``clk`` edges.
     - ``test=reset_apb`` and ``test=reset_both`` (table read-back), and the tables' SRAM model, which in every run reports a change of the write enable, or of the enable or address during a write, outside the time step of a rising ``clk`` edge; ``test=reset_sweep`` applies ``rst_n`` in every cycle of a table write and failed on the asynchronous clear. Sign-off's crossings check covers the synchronizers' structure.
   * - S3
     - A lost end marker merges two slices into one slot, which is paired as good data.
     - moderate
     - a cluster whose tag differs from the open slot's tag closes that slot with the tag-change flag, which the end-of-slice word reports
     - ``test=tags``
   * - S4
     - Scaling the whole library by 1.06 also slows the capture clock, so aged setup is optimistic by up to about 0.14 ns on a path with 2.5 ns of capture-clock cells.
     - moderate
     - ``scripts/check_aged_setup.tcl`` times the final layout on the unscaled slow library with cell derates of 1.113 late and 0.95 early (1.219 and 0.85 on the SRAM views), and ``make signoff`` runs it
     - +0.185 ns on r15 with the sign-off parasitics of s3
   * - S5
     - Five u and five v clusters, where the fifth u cluster's own point scores 2 and its four ghosts, on v clusters that the other true points take, score 1. Keeping four triplets per u cluster loses the true point although its clusters stay free and at most 20 of the 256 entries are in use. Most slices are this sparse.
     - serious
     - the ranker also keeps each u cluster's fifth to eighth triplets as spares, and in slices of at most 32 u clusters writes them ahead of its kept four (see S7). The requirements allow up to 256 candidates per slice, and the best four per u cluster was only the plan's bound.
     - the model's S5 tests in ``model/test_spf_model.py``, and the vector case ``s5`` in the bench's ``test=vectors`` run, compared with the case file and with the bench's own model of the rule
   * - S6
     - A space point with summed charge 0 reads as an end-of-slice word.
     - moderate
     - the space point's charge is at least 1, and the score uses the unclamped sum
     - ``test=scoring`` (three clusters of charge 0)
   * - S7
     - A u cluster can have 16 partners and no triplet. Under a budget of the entries still free, a full slice whose u clusters 0 to 31 have no triplets and 32 to 63 have eight or more writes eight entries for each of the last 32. With six credits and 13 cycles of lane latency its last group issues no earlier than cycle 357, so pairing takes at least 358 cycles against 256. A smaller form, u0 without triplets and u1 with eight, costs about 2 cycles. The specification and the interface also stated the full-slice case differently.
     - serious
     - extras only in slices of at most 32 u clusters, by the u slot's cluster count, with min(t − 4, 4) for each of their u clusters, and none in slices of 33 or more. There is no running count and no reserve. 32 u clusters of eight fill the store, so no slice exceeds 256 entries, and a slice of 33 to 64 u clusters keeps four per u cluster at the pace of a full slice.
     - the model's tests of a full slice half without triplets, of 32 against 33 u clusters and of 32 u clusters storing eight each. The vector cases ``half_full_slice`` and ``extras_32`` in the bench's ``test=vectors`` run, which fails if ``PAIR_CYCLES`` exceeds 256 after ``half_full_slice`` (it reads 256).
   * - S8
     - The count of u clusters left in a set could be read one short (n − i − 1 instead of n − i), and that reading deadlocks the ranker on a full slice.
     - minor
     - the running count is gone with S7. The only count that travels is the slice's u cluster count n, and the rule is n ≤ 32.
     - as S7
   * - S9
     - The size budget was not recomputed. The spare merge, the selection of the pushed-out places and the wider walk add logic besides about 2,000 flops, an estimated 5,000 cells and 0.09 mm².
     - minor
     - the size row of the budgets gives the count after synthesis
     - synthesis of the RTL with the spares: 93,670 cells and 26,432 registers against 86,380 and 24,219, about 0.10 mm² more cells, and the clock met with 0.15 ns to spare by the synthesis estimate (0.18 ns without the spares)

Clock tree review
-----------------

The first row was found by reading the trunk check against the requirements' trunk rule. The others came from a review of the clock tree placed by script, as its plan stood before the build, by a reviewer who had only the requirements and that plan, and who worked the cases through the kit's Liberty tables. That tree was built and routed (t6 to t12) and left the flow, because the equivalence job of that time could not pair its copied clock gates (the job now pairs them, see the revised review).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The trunk check counted a net only when every load was a buffer or inverter, so a net with a clock gate among its loads was left out. The 67 such nets of the rebuilt r31 layout (r32) carried no non-default rule, lay mostly on met1 and met2, and gave 1,452 exceptions under the check's own rules.
     - serious
     - a trunk net is every clock net from the port down that drives no register or SRAM clock pin, in the specification's clock tree section, and the check follows it. The layout's trunk list follows it too since r34, so these nets get the non-default rule and the trunk's routing pass.
     - ``tests/cases/trunk_gate_bad.def`` (a net into a gate alone, on met2), which the check fails in ``make check-trunk`` and the old rule passed. On r32 the new rule finds 1,442 trunk nets and 2,138 exceptions, 1,452 of them on the nets into gates. On r34 the nets into gates carry 93 exceptions, and other trunk exceptions stay open under ``trunk_layers`` (layout runs r32, t6 to t10 and r34).
   * - C2
     - Pins under the south row hang from a column half in the band, and the trunk cannot cross a macro. A flop at core (3,230, 20) needs 1,380 um round the store to reach its tap, which loads the column half with about 332 fF (0.51 ns of slew).
     - serious
     - the pins under the south row hang from a driver in the nearest gap between the south macros
     - t9: the gap drivers are the slowest of their level, 0.439 ns at one gap driver's input (open, see C3)
   * - C3
     - The skew estimate assumed loads of one size at each level, which the grouping rules do not give: column halves from 12 to 332 fF and taps from 12 to 138 fF, so the skew between a light array entry and a south-east channel flop reaches 0.85 ns.
     - serious
     - each level is balanced by size after the tree is placed (a cell much faster than its level's slowest takes a smaller size). Not enough: light branches with one flop, one leaf or one endpoint stay fast.
     - t9: 0.886 ns at the slow corner, against 0.6. Open in ``signoff/pending``.
   * - C4
     - Copies of a lane-pipeline gate were grouped by flop count alone, so a copy's 80 flops spread over 360 x 360 um and its leaf needed about 1,220 um of wire (0.48 ns of slew at the slow corner).
     - serious
     - every gate copy holds at most 40 flops within a half perimeter of 300 um, and drives one leaf buffer
     - t7 and t9
   * - C5
     - Leaves were sized by pin count. A spread array entry of 31 flops on 978 um of wire loads its leaf with 247 fF, 0.26 ns at typical against 150 ps.
     - moderate
     - a leaf holds at most 40 clock pins within a half perimeter of 300 um
     - the clock-tree check at typical (open with C3)
   * - C6
     - The unused second port of each table still has its clock pin in the south channel, four SRAM clock sinks far from any register.
     - minor
     - none: the RTL is frozen, and the pins are taken by the south gap drivers' leaves
     - t9


Revised clock tree review
-------------------------

The clock tree placed by script was planned again with the records of t6 to t12 and the equivalence job that pairs copied gates, and that plan was reviewed by a reviewer who had only the requirements and the plan. The review ran while the first trials of the tree stage and the first build (t13) ran, and its fixes went into t14 and later builds. The reviewer built the plan's groups from the placed sinks of release 1.3 and worked the cases through the kit's Liberty tables, with wire as a spanning tree round the macros at 0.3 fF/um. Runs t13 to t24 are recorded in ``runs/t13.rst``. No build met every clock limit, so the flow keeps release 1.3's tree, and the rows' fixes stand in commit ``7323d34``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C7
     - Each column inverter drives 8 to 15 inverter inputs (307 to 575 fF) and 580 to 2,039 um of trunk, 481 to 1,187 fF in all, while a clkinv_16 reaches 0.40 ns at about 370 fF. All 16 column nets pass the limit (0.51 to 1.22 ns).
     - serious
     - one driver for each column half, taps of clkinv_8 (20 fF input), and the gap regions on column drivers of their own
     - column nets at 0.16 to 0.27 ns on placement estimates (t16 on). The column-half nets still read 0.420 to 0.433 ns once extracted (t17, t18, t20 to t22). Open.
   * - C8
     - Halving groups at the median gives 6,466 leaf cells with a mean of 4.1 pins, 1,041 of them with one pin, and 4,005 gate copies, 803 of which drive one flop.
     - serious
     - groups are cut into whole multiples of the weight limit, and a group under half the limit joins the nearest group that stays within the limit and 1.25 times the span
     - 4,129 leaf cells and 2,172 copies on t20
   * - C9
     - Leaf delays of 232 to 438 ps, tap delays of 112 to 293 ps and column-half delays of 233 to 532 ps leave 1.21 ns of skew, and the ECO's delay cells serve only the ungated 38% of the leaf cells.
     - serious
     - equal counts at every level, the gap regions on a branch of their own, balance by size on arrivals at the tree stage, and in the ECO the leaf cells of early groups take a smaller size
     - skew 0.556 to 0.760 ns at the slow corner on t15 to t22 (0.604 ns on t21). Open.
   * - C10
     - The gap regions hang from columns 3, 6, 8, 11 and 13, which then carry 12 to 15 children and up to 2,039 um and end 0.4 ns after the other columns.
     - serious
     - each gap region has a column driver of its own, driven with the other gaps of its half by a driver beside the quarters
     - t16. The gap branch is then the lightest and runs ahead (t17 to t20), open under C9.
   * - C11
     - The east column spans 157 x 729 um and its quarter 785 um, 425 ps at the quarter's output.
     - moderate
     - column drivers stand 40% of the way towards their quarter's centre, which shortens the quarter nets
     - quarter nets at 0.26 to 0.27 ns on estimates (t16)
   * - C12
     - Three column-half drivers and five taps fall inside queue SRAMs, table 0 and the high store, and their nets detour about 900 um.
     - moderate
     - a tree cell whose centre falls on a macro or its halo moves to the nearest point beside it
     - t15 and later: no tree cell on a macro after placement
   * - C13
     - The gates in the netlist are sdlclkp_2, which at the leaf load passes 150 ps at typical.
     - moderate
     - every gate and copy starts at sdlclkp_4, and only the balance makes a light one smaller, within the leaf slew limit
     - the clock-tree check at typical
   * - C14
     - The lane 0 pipeline gate becomes 428 copies over 3.9 mm, and its enable net gets 428 pins with no budget.
     - moderate
     - C8's grouping halves the copies, and the repairs buffer the enable like any data net
     - setup at the tree stage met on the estimates of t14 and t16. After the ECO the worst paths run between leaf groups, not through enables (t15, t20).
   * - C15
     - The west zone holds 729 leaf cells, 68 taps, 18 column-half drivers and the root, at least 90 trunk nets that the plan both routes first and leaves free.
     - moderate
     - the west zone is decided by trial
     - the trunk held everywhere (t15, t17b) gave about as many exceptions as the west zone left free (t14, t17). The data detours of the full hold were not measured.
   * - C16
     - One clkbuf_16 drives the 93 pclk flops' leaves through about 792 um of trunk, 455 ps at the slow corner.
     - moderate
     - two clkbuf_16 at the centres of the halves under a clkbuf_16 beside the pin. A clkinv_16 at the pin loads the port's driver past the limit.
     - pclk at 0.26 to 0.28 ns of worst slew and 91 to 157 ps of skew (t15 to t20)
   * - C17
     - A delay cell's output net drives no register, so it is a trunk net, but it is made after the trunk pass.
     - minor
     - none in the plan: the ECO makes the leaf cells of early groups smaller before it adds any delay cell
     - open: the 304 and 323 delay cells of t17 and t17b brought about 280 more trunk nets each and most of their exceptions
   * - C18
     - The plan's insertion estimate sums to 3.75 ns, it quotes rise delays only, and the unused table clock pins each take a leaf buffer.
     - minor
     - figures taken again on the worse edge. The unused port's clock stays tied to clk, since the RTL is frozen, and its pins are grouped with the flops beside them.
     - t15 to t20: 4.29 to 4.42 ns of insertion delay

North regions review
--------------------

The tree of t37, with the north regions and the ECO's delay cells ahead of gate copies, was written up as a plan and reviewed by a reviewer who had only the requirements, that plan, the placed design of release 1.3 and the kit's Liberty tables. The review ran after t37 was built, on the reviewer's own model of the tree (wire as spanning trees at 0.3 fF/um, placement estimates), so its figures are estimates; the extracted figures of t37 and s8 stand beside them. Runs t25 to t39 are recorded in ``runs/t25.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C19
     - The half net drives two quarters and the gap branch over about 800 um, 354 fF and 0.385 ns on estimates. clkinv_16 reaches 0.40 ns at about 365 fF and has no larger size.
     - serious
     - none in this release. The gap branch taken from the centre inverters (a gap half-level inverter and one inverter for each pair of gaps) keeps every net under 0.36 ns in the model.
     - 0.372 and 0.393 ns at the half inverters' outputs, 0.394 ns at a quarter input, extracted (t37). Within 0.40 ns, over the 0.36 ns aim.
   * - C20
     - At the leaf loads clkbuf_2 is 9 to 58 ps faster than clkbuf_4 below 20 fF, and sdlclkp_2 is no slower than sdlclkp_4 at one flop, so the balance by size speeds up most of the leaf cells it makes smaller. clkinv_4 meets 0.35 ns only below about 98 fF, so most early taps are refused.
     - serious
     - none at the tree stage in this release. The ECO balances on extracted arrivals with delay cells ahead of leaf buffers and gate copies alike (t37).
     - skew 0.629 ns without the gate copies in the ECO's balance (t34), 0.454 ns with them (t37)
   * - C21
     - A one-flop gate copy is 0.163 ns faster than a nine-flop copy under the same tap and needs a delay cell, and every delay cell is a trunk net made after the trunk pass (C17).
     - serious
     - the ECO's delay cells carry the trunk rule and are counted by the trunk check. Routing them in a pass of their own found no way into their pins (t39).
     - 177 delay cells on t37, 56 trunk exceptions at their pins. Open in ``signoff/pending``.
   * - C22
     - The plan gave 4 to 24 flops a gate. 320 gates have 25 flops, and the four lane-pipeline gates 1,447 to 1,455 each, so each of their enable nets reaches about 250 gate copies, each taking its clock from its own tap.
     - minor
     - the plan's figures corrected in the specification. The enable nets are repaired like any data net.
     - setup +0.069 ns at the flow's report and sign-off ``slack`` on s8
   * - C23
     - With both channels of the die's centre on the second quarter, that quarter net has six loads, 367 fF and 0.403 ns on estimates.
     - moderate
     - none: the extracted quarter nets stay within the limit
     - quarter nets at 0.33 to 0.39 ns, extracted (t31, t37)
   * - C24
     - From the column-half level up the cells are already the largest inverter, so the ECO cannot size them up. A column half of 771 um reads 0.419 ns on estimates.
     - moderate
     - none in this release. A column half over about 325 fF could be cut into two drivers of four taps.
     - worst tree slew 0.394 ns, extracted (t37). Within 0.40 ns, over the 0.36 ns aim.
   * - C25
     - With the port's drive (0.31 ns) and 5% late derate the latest pin comes to 4.59 to 4.62 ns on the model, against 4.5 ns.
     - moderate
     - none: the extracted tree is faster than the model
     - 4.275 ns with the port's drive, extracted (t37, clock-tree check and sign-off ``clocks``)
   * - C26
     - Taps of region and gap branches are cut by leaf-cell count, and a west-margin or channel tap spans up to 668 um, 238 fF and 0.434 ns on estimates.
     - moderate
     - the ECO sizes such taps up where their extracted slew passes 0.39 ns
     - worst tree slew 0.394 ns, not at a tap (t37)
   * - C27
     - The ECO checks the clock-pin slew at the slow corner only, and a clkbuf_2 leaf at 0.233 to 0.24 ns there can read over 150 ps at typical.
     - minor
     - none in this release: the ECO's trigger of 0.24 ns (0.27 before, t31) is set from the typical corner's ratio of about 0.6
     - 147 ps at the register clock pins at typical (t37). Within 150 ps, 3 ps of margin.
   * - C28
     - The trunk rule allows wire off met3 and met4 inside the outline of the cell whose pin it reaches, and the exit criterion allows no exception. Every trunk net ends on an li1 pin, so a via stack through met1 and met2 cannot be avoided.
     - minor
     - the specification states that the way into a pin inside its own cell belongs to the cell, and the trunk check counts every shape outside it
     - the trunk check's bad case ``tests/cases/trunk_gate_bad.def``

The reviewer's cases that held: the root and centre nets (0.305 to 0.350 ns on estimates), eight inverters and a non-inverting leaf cell on every band, north and gap path, the pclk tree, the west margin's arrival (not early), the SRAM clock pins at typical (41 to 141 ps on estimates), hold across the ECO's delay cells on the 24,531 scan links at the fast corner (at most 0.160 ns of skew against a 0.19 ns budget), and the scan shift mode, whose chains hold one clock each and whose tree is the same as in the functional mode.

Upper tree and unit reset trees review
--------------------------------------

The tree's levels above the columns were split, the gap regions moved onto the quarters and the large unit reset nets given region buffers (t41 to t46). That revision of the specification was reviewed by a reviewer who had only the requirements, the revised floorplan and clock sections, the kit's Liberty tables and the flow scripts. The review ran after t46 was built, on the reviewer's own model of the revised tree on the placement of release 1.4 (wire at 0.3 fF/um on the trunk and 0.172 fF/um on signal nets, aged slow tables), so its figures are estimates. Runs t41 to t52 are recorded in ``runs/t41.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C29
     - No buffer stands above a unit's region buffers, so the unit's bypass mux (mux2, limit 0.187 pF) drives them all and the repairs build that net. The ranker's 21 regions over 1,716 x 878 um load it with about 1.04 pF, and the arbiter's 16 with about 0.71 pF, the farthest buffer 1.1 to 1.3 mm away.
     - moderate
     - none in this release. A buffer for each 600 um column of regions, with regions of under 20 loads merged into the nearest larger one (t49), gave at least +1.38 ns of recovery slack, but t49 missed setup by 0.175 ns at the pair generator's mask loop, and t59 (``runs/t53.rst``), with the tree and ECO of release 1.6, by 0.433 ns there, so the flow keeps t46's region buffers.
     - the arbiter's reset reaches the free map through 7 repair buffers and a region buffer, 8.55 ns after the clock edge, with +4.44 ns of recovery slack (t46, the flow's extraction)
   * - C30
     - Every 200 um square gets a buf_16 however few loads it holds. Six of the ranker's serve one to three loads, and two of them stretch its net from about 700 to 1,322 um.
     - minor
     - none in this release, for the reason of C29 (t49, t59)
     - as C29
   * - C31
     - The specification's figures for the tree were t37's, and the runs that the revision cites had no record.
     - minor
     - the specification gives the figures of the revised tree, and ``runs/t41.rst`` records t41 to t52
     - ``runs/t41.rst``
   * - C32
     - The four lanes' reset stages would all name their region buffers ``reset_lane_region_N``.
     - minor
     - none needed: a lane's net has 92 loads, under the tree's 200. The form of t49 names the buffers by the stage's full path.
     - the tree stage's log lists trees for the arbiter and the ranker only (t46)

The reviewer's cases that held: the root's second net, whose length and two loads the west half's inverter leaves as they were (816 um, about 0.354 ns on estimates); the west half's centre net, from 977 um and one load to 489 um and two (about 0.26 ns); the east half's (617 um, about 0.30 ns); the half-level nets (317 to 502 um, 0.21 to 0.26 ns); the quarter-side nets with their gap and north columns (at most about 0.26 ns); the gap regions' column nets (at most about 0.27 ns and 0.05 ns after a band column's); eight inverters and a non-inverting leaf cell on every band, north and gap path; the trunk rule on every new net; the unchanged ``pclk`` tree; and the region buffers' place after the test bypass, so that scan shift and ``test_mode`` see the same reset tree. The reviewer did not check extracted figures, the repaired net above the region buffers, or the router's exceptions at the new pairs of inverters. The region drivers of gaps 0 and 4 read about 0.40 ns on the model, outside the revision.

Tap groups and ECO margins review
---------------------------------

Release 1.6 hangs four taps from each column-half inverter, keeps the taps' balance within 0.31 ns, sizes up inner tree cells from 0.36 ns, adds no ECO delay cell that leaves a launched path under 0.05 ns of setup slack, and sizes up cells in place on paths under 0.15 ns in the ECO's later rounds (t52 to t58, ``runs/t53.rst``). That revision was reviewed by a reviewer who had only the requirements, the revised clock-tree and budget sections, the flow scripts and the kit's Liberty tables. The review ran after s11 was built, on the reviewer's own hand estimates from the tables (aged as cell delays times 1.06, lumped loads), so its figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C33
     - The sizing in place checks neither the nets into the sized cell nor the other short endpoints. An a21oi_1 at 0.60 ns on 16.4 fF reads 0.726 ns once one load goes from nand2_2 to nand2_4, and about 0.84 ns at sign-off's extraction. The same load slows the a21oi_1's other paths by about 0.10 ns, so an endpoint can fall from 0.14 to 0.03 ns while the worst slack holds.
     - serious
     - a change stands only if the nets into the cell stay within 0.6375 ns or no worse than before, no slew or load miss is added, and no endpoint under 0.15 ns loses slack (commit ``f959e4b``)
     - t63: release 1.6's flow with the checks, rebuilt from detailed placement, sized the same 11 cells and gave the same DEF; sign-off's ``electrical`` on s11 (19 of 19)
   * - C34
     - The row test fails on a cell that is not yet on a row. The later rounds place new buffers at pins before the detailed placement, a new buffer on a path under 0.15 ns is looked up in a row list of its own, and the script stops on an empty maximum, which ends the round. The reviewer reproduced the stop with the procedure alone.
     - serious
     - only held cells on a row grow, and new cells are left to the repairs (commit ``f959e4b``)
     - t63
   * - C35
     - The hold repair after the sizing may take setup slack down to zero. A dlygate4sd1_1 at a D pin that a long path at 0.62 ns and a short one that misses hold at ff share costs about 0.62 ns at the aged corner, and the late-only ageing check would then read -0.03 to -0.13 ns.
     - moderate
     - none in this release. Hold repair with a setup margin of 0.15 ns, together with C36's margin, gave 97 trunk exceptions against 90 and the same setup (t64). On s11 the later rounds' hold repair added 2 buffers, and the late-only check read +0.184 ns.
     - late-only ageing check in ``make signoff`` (s11, +0.184 ns)
   * - C36
     - The delay cells' margin of 0.05 ns does not cover the late-only ageing check, which leaves the capture clock unaged. Below the point where two clock paths part, the check loses 0.95 x 0.06 of the capture path's cell delay, so a launch path left at 0.05 ns reads from +0.022 ns (same tap) down to about -0.10 ns (other half of the band).
     - moderate
     - none in this release, for the reason of C35 (t64, with a margin of 0.15 ns)
     - as C35. On the flow's own extraction the late-only check of s11 reads +0.004 ns, on a pair generator path launched in the east half and captured in the west half, against +0.184 ns on sign-off's.
   * - C37
     - Taps per column half come in groups of four of at most 24 leaf cells, so a half of 96 leaf cells gets four taps of 24, and a clkinv_8 tap at about 190 fF reads about 0.36 ns. The band's halves hold 104 and 105 leaf cells, 9% above that step.
     - moderate
     - a tap takes at most 16 leaf cells, so a half of 65 to 128 leaf cells keeps eight taps (commit ``f959e4b``)
     - the tree stage's log of t63 (8 taps in every band half) and its DEF, equal to s11's

The reviewer's cases that held: the column-half net under four clkinv_8 taps (about 0.21 ns, 0.27 to 0.28 ns if the ECO sized all four to clkinv_16), the taps' balance at 0.31 ns against the ECO's 0.36 ns, the column net under four column-half inverters (0.40 ns only at about 370 fF), a loop inside one leaf group, whose delay cell is common to launch and capture, the row test for held cells, hold at ff under the sizing, the clock nets, which the sizing leaves alone, and shift mode. The reviewer did not check more than 50 endpoints under 0.15 ns, removal on the ``rst_n`` bypass in shift mode after the sizing, router violations where a cell grows under existing wires, or late-only hold at the slow corner.

Lead limit, table port and power grid review
--------------------------------------------

The lead limit's count of the skid buffer's end markers, the clocked assertion of the register file's reset, the power grid's strap pair over the north queues' top bars with the balanced north channels, and the late-only ageing check of hold and removal were reviewed by a reviewer who had only the requirements, the revised interface and specification sections, the RTL of those units and the flow scripts. The reviewer worked the cases by hand and simulated D1, D2 and D3 on the ingress and sequencer RTL alone.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - u's sender is 4 slices ahead at a ``rst_n``, and ENABLE, which the reset clears, is set 150 cycles later, so the tag check drops nothing meanwhile. The lead limit compares u's count with v's, which still holds the 4 slots that the check will drop, so u is 8 slices ahead once the first slice starts. A second ``rst_n`` then leaves the oldest tags 8 apart, and every view is dropped on every check.
     - serious
     - positions read from the tags, which a reset does not clear (commit ``dd72641``). The first fix, a count of at most 1 until a slice had started (commit ``5c43dea``), still let each reset before a start add up to 4 slices.
     - ``test=queue``: ``rst_n`` before ENABLE and again after the first start, and two ``rst_n`` with no start between them at one and at two end markers a beat. On the count of queued slots the second case paired u's sender slice N + 18 with v's and x's N + 2, and the third dropped every slice.
   * - D2
     - A tag distance of exactly 8 reads as behind both ways, so every view is dropped on every check and the distance never changes.
     - moderate
     - none. The lead limit keeps the first slots after any sequence of resets within 6 slices, so 8 needs a link fault, such as tags that jump.
     - ``test=tags`` (tags eight apart on one slice, which the next slices resolve)
   * - D3
     - A slot that a cluster of a new tag closes, with its end marker lost, is not counted while its words wait in the skid buffer, so a view reached 8 slots ahead. After ten lost markers u closed 9 slots ahead of held v and x links, and after a ``rst_n``, which dropped u's words up to its next end marker, the tag check paired u's sender slice N + 18 with v's and x's N + 2.
     - serious
     - positions read from the tags, so a cluster of a new tag moves a link's position as an end marker does, and the drop after ``rst_n`` also ends at such a cluster (commit ``dd72641``)
     - ``test=queue``: slots closed by a cluster of a new tag, then ``rst_n``. On the count of queued slots u stopped 10 ahead and its sender slice N + 18 was paired with v's and x's N + 2. ``test=tags`` (lost markers)
   * - D4
     - The skid buffer's end-marker flags were written and never read.
     - minor
     - removed (commit ``5c43dea``)
     - synthesis
   * - D5
     - The integration notes still gave the feed points of the earlier grid, where every VDD point on the north edge lies in a VSS strap of the new one.
     - moderate
     - the feed points and drops are given from the new grid's layout
     - the integration notes, from the sign-off configuration's sources
   * - D6
     - The late-only hold round reads the functional constraints only, so shift-mode hold and removal from the reset pins, among them ``rst_n`` into ``u_config_reset_sync``, are never repaired on those derates.
     - moderate
     - the late-only round of the ECO runs once in each mode and times removal too (commit ``2d96613``). On e4, s13's layout with that ECO, the shift-mode hold and removal read +0.180 ns late-only, against -0.216 ns on s13.
     - ``check-aged-timing`` in shift mode, ``runs/e1.rst``
   * - D7
     - The late-only check takes whatever sign-off parasitics are on disk, and after a new ECO without a new extraction the new nets would be timed without wires.
     - minor
     - the check fails where sign-off's parasitics are older than the final layout
     - ``make check-aged-timing``
   * - D8
     - The register file's clear can come at the third ``clk`` edge if ``rst_n`` falls close to the first, and in test mode it is asynchronous.
     - minor
     - the interface specification says the second or third edge, in functional operation
     - none needed

The reviewer's cases that held: the lead with the views aligned, a started slice freed at different cycles for u and for v and x, the reset's flush and a full queue, which only make the limit stricter, no state that stops all three links for good, normal throughput, tag distances up to 7, the table port's enable, write enable, address and data coming only from register-file flops, no request taken in part or twice, an access cut by the reset ending with PSLVERR and 0, power-up with the clock running, the strap pair's geometry, the clearance of the met5 pattern, every queue's supply connections, the five balanced channels, and the ageing check's derates and failure on missing inputs.

Lead limit from tags review
---------------------------

The lead limit that reads each link's position from its tags (commit ``dd72641``) was reviewed by a reviewer who had only the requirements, the revised interface sections and the RTL of the ingress and the tag check. The reviewer simulated the ingress, the reset stages and the tag check without the rest of the former, in 700 random runs of 300,000 cycles with consecutive tags and in the directed cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The slice cut by a reset lost its end marker, and the next slice is empty (u holds ``[cluster 6, end marker 7]``). The drop takes the marker of tag 7 as the end of slice 6, so u's first slot is slice 8, 7 slices from v's, and v is dropped 7 times. The tag check still starts the same slice on all three views.
     - minor
     - none. Rule 5 of the ingress reads a marker of another tag as the end of the open slot, and the drop follows it. The interface specification states the distance of 7.
     - the reviewer's simulation; not in the bench
   * - L2
     - The senders' held beats are 5 to 9 slices apart at the release (tags 4, 15 and 10), so each link reads the next as ahead round the three, and no link is ready for good.
     - moderate
     - where every link is stopped at once, by the lead limit or by a full queue, each link held by the limit may take its next beat (commits ``cd41fb4`` and ``b2e942a``). The interface specification asks for held beats within 6 slices when the positions are cleared.
     - the reviewer's testbench run again on ``cd41fb4``, where the links go on; not in the bench
   * - L3
     - One wrong tag (u's end marker of slice 8 carries tag 15) reads u 15, v 5 and x 10 once v resumes, so u waits on x, x on v and v on u, for good. Other single wrong tags led to every slice dropped, or to slices paired 16 apart after the next ``rst_n``.
     - serious
     - the same release of the stopped links (commit ``cd41fb4``, and ``b2e942a`` for a link stopped by its full queue). The pairing that follows a wrong tag is left to the tag check, and the interface specification states what a wrong tag does to the positions.
     - ``test=tags`` (a wrong end-marker tag that stopped every link on ``dd72641``)
   * - L4
     - A sender that raises valid only after it sees ready never sends after ``rst_n``, since the position is read from the held beat.
     - moderate
     - the interface specification asks every sender to assert valid without waiting for ready
     - none needed
   * - L5
     - With ENABLE at 0 and 16 closed slots, a beat still crossed into the skid buffer, where the interface specification said that ready is 0 once the queue has no free slot.
     - minor
     - the specification says that ready follows the skid buffer
     - none needed
   * - L6
     - A sender whose tags stay 8 away from the others' is behind both ways, so every view is dropped at every check for as long as it lasts.
     - minor
     - none. The interface specification states it (see D2).
     - ``test=tags`` (tags eight apart on one slice)

The reviewer's cases that held: with consecutive tags, no place more than 6 above another and no more than 6 drops in any of the 700 random runs, among them bursts of two to four resets with no start between them, resets during the drop and while a beat is held, lost end markers on slices of one cluster, empty slices, idle words and beats of two idle words, a link stalled for up to 3,000 cycles and ENABLE set up to 5,000 cycles late; every first slot as the drop rule predicts, a cluster in word 1 that ends the drop included; skipped slices and single tag offsets up to 7; and no ready lost to the lead limit with full slices streaming in step or one link up to 20 cycles late. With full slices the links take 0.970 beats a cycle, since an end marker or the next slice's first cluster in word 1 waits a cycle.

Kept link positions review
--------------------------

Two faults of the lead limit from tags came from the cases below (K1, K2). Their mend keeps each link's position over ``rst_n`` alone, clears it only when both domains are reset together, and counts a link stopped by its full queue in the release of stopped links (commit ``b2e942a``). That mend was reviewed by a reviewer who had only the requirements, the revised interface sections and the RTL of the ingress, the reset stages and the tag check. The reviewer simulated three ingresses with the tag check and a stand-in for the lanes, and the whole former for the reset edges (K3 to K6). K7 was found by reasoning over the revised rules.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A source hands each slice to all three senders while each holds fewer than 60 words. x presents a beat in one cycle of seven, v runs ahead within the limit and has sent every word that it holds. A ``rst_n`` cleared every position, and ready waited for a beat on each link, so u and x waited for v, whose sender waited for x, for good.
     - serious
     - ``rst_n`` alone keeps the positions, since it moves no sender, and only a reset of both domains clears them (commit ``b2e942a``). The interface specification (Resets) gives the edge at which ready rises.
     - ``test=queue``: ``rst_n`` while one source for all three links waits on a slow x link, and both resets while u is ahead, which must clear the positions (the first fails on ``4c08cb9``)
   * - K2
     - v sends 16 lone slots of slice P and then slice P+1, while u and x send nothing, and then u and x send slices P+7 onwards. u and x stop at P+7, held by v's position, and v is stopped by its full queue, since the tag check has no closed slot on u or x. No link took a beat again.
     - moderate
     - a link stopped by its full queue counts in the release of stopped links (commit ``b2e942a``, narrowed by K3)
     - ``test=tags``: a full v queue behind held u and x links (fails on ``4c08cb9``)
   * - K3
     - With ENABLE at 0, u and x fill their 16 slots while v is held by the lead limit 6 slices ahead. All three then counted as stopped, so v took beats until its skid buffer was full, 8 or 9 slices ahead. After a later ``rst_n`` every view was behind at every check, or slices 16 apart started with one tag, and with smaller v slices 7 slices were dropped.
     - serious
     - a full queue counts as stopped only while some view has no closed slot, since the tag check frees one otherwise, or ENABLE is 0 and nothing should move (commit ``39aa65f``). Consecutive tags then never give three stopped links.
     - ``test=queue``: full u and x queues with ENABLE at 0, with v slices of 0 to 3 clusters (fails on ``b2e942a``)
   * - K4
     - ``rst_n`` falls just before a rising edge at which a beat crosses. Link ready falls asynchronously, so the sender may count the beat while the position flops miss it, or the other way. The kept position is then one beat off, up to 2 slices, and the places can lie 8 apart.
     - moderate
     - none. Ready must be 0 from the assertion and known through the reset, and a ready that fell at a ``clk`` edge left it unknown for two cycles after power-up in the reset xcheck. The interface specification (Ingress) states the exception.
     - none. A zero-delay simulation cannot show it.
   * - K5
     - A power-up with ``rst_n`` alone, or with ``presetn`` low only while ``clk`` is stopped, never clears the positions, so ready stays unknown in a four-state simulation.
     - minor
     - the interface specification (Resets) asks for both resets low together for 4 cycles of ``clk`` at power-up
     - ``make reset-xcheck``, which starts from an unknown state with both resets
   * - K6
     - With ``test_mode`` at 1, ready rose at the second edge after a reset of both domains, which the specification did not state.
     - minor
     - the interface specification (Resets) states it
     - the reviewer's simulation
   * - K7
     - A wrong tag reads v 5 to 7 slices ahead of u and x, and the source, which hands each slice to all three senders at once, waits for v's sender, which holds the words that the lead limit holds back. u and x have nothing to send, so nothing moves.
     - moderate
     - none. The former cannot tell a sender that waits for another link from a slow one, and releasing v while its peers present nothing would break the bound with consecutive tags. The interface specification (Ingress) states it.
     - none

The reviewer's cases that held: with consecutive tags and ENABLE at 1, 22 random runs of 4 to 45 resets each, mixing ``rst_n`` alone and resets of both domains, with random gaps, idle words and empty slices, never put a place more than 6 above another and never started mismatched slices; ready rose at the fourth edge after ``rst_n`` alone and after a reset of both domains, and at the first edge with ``test_mode`` at 1 after ``rst_n`` alone; a four-state power-up with both resets left no output unknown in functional or test mode; ``presetn`` alone left the positions as they were; the clear of the positions is one signal from flops, so it never clears part of a position, and it ends one edge before the ingress leaves reset; the thresholds, the position read from a held beat and the rule for a beat of two idle words match the specification.
