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
     - the lead limit: an ingress stops while its view is more than 5 closed slots ahead of the view with the fewest, so that the tags of the oldest slots stay within 8 of each other
     - ``test=queue`` and ``test=tags``
   * - S2
     - Clearing a bridge half asynchronously to the other clock can change a table address inside the setup window and write an entry that was not addressed.
     - serious
     - the bridge's address, data and write registers have no reset, and each half takes the other domain's reset through a synchronizer for assertion as well as release
     - ``test=reset_apb`` and ``test=reset_both`` (table read-back). RTL simulation has no setup window, so the structure is checked by sign-off's crossings check.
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

The first row was found by reading the trunk check against the requirements' trunk rule. The others came from a review of the clock tree placed by script, as its plan stood before the build, by a reviewer who had only the requirements and that plan, and who worked the cases through the kit's Liberty tables. That tree was built and routed (t6 to t12) but is not in the flow, since the equivalence check cannot pair its copied clock gates.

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

