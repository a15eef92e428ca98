Space-point former interface
============================

The space-point former (``spf_former``) takes clusters from the u, v and x strip planes of one tower, one slice at a time, and sends the space points that it forms on one output link. This document gives what is seen at the ports and through the APB registers, fully enough to verify the block from. The architecture, floorplan and clocking are in the design specification.

Geometry and units
------------------

Each plane has 1,536 strips. The u and v strips lie at plus and minus 60 degrees to the x strips, so a hit at (X, Y) in x strip units gives u = X/2 + Y·√3/2 and v = X/2 − Y·√3/2. All centroids are in quarter strips (11 integer bits and 2 fraction bits). The y coordinate of a space point is in half strips.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``u_data[63:0]``, ``u_valid``
     - in
     - ``clk``
     - u cluster link, two cluster words per beat
   * - ``u_ready``
     - out
     - ``clk``
     - u link ready, driven by a register
   * - ``v_data[63:0]``, ``v_valid``, ``v_ready``
     - in, in, out
     - ``clk``
     - v cluster link, as the u link
   * - ``x_data[63:0]``, ``x_valid``, ``x_ready``
     - in, in, out
     - ``clk``
     - x cluster link, as the u link
   * - ``sp_data[63:0]``, ``sp_valid``
     - out
     - ``clk``
     - space-point link, both driven by registers
   * - ``sp_ready``
     - in
     - ``clk``
     - space-point link ready
   * - ``paddr[15:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - APB3 requester signals
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB3 completer signals, driven by registers
   * - ``clk``
     - in
     -
     - core clock, 105 MHz (9.523 ns)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``pclk``
     - in
     -
     - APB clock, 25 MHz (40 ns), asynchronous to ``clk``
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk`` or ``pclk``
     - scan chains. ``scan_out`` is 0 until scan is inserted.

A transfer on a link takes place at a rising edge of ``clk`` where both valid and ready are 1. A sender must hold valid and data until the transfer, and must not wait for ready before it asserts valid. The former never takes back ``sp_valid`` or changes ``sp_data`` before the transfer.

Data formats
------------

Bit 0 is the least significant bit.

Cluster word
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:19
     - centroid
     - position in quarter strips (strip number in 31:21, fraction in 20:19)
   * - 18:15
     - width
     - strips in the cluster, 1 to 15. Width 0 marks a marker word.
   * - 14:4
     - charge
     - collected charge, unsigned
   * - 3:0
     - tag
     - slice tag, counting modulo 16

A beat carries two words: word 0 in ``data[31:0]`` and word 1 in ``data[63:32]``. Word 0 is taken first. A marker word has width 0. Its charge field gives its kind: 1 is an end marker, which closes the slice named by its tag, and every other value is an idle word, which is dropped. A cluster of width 1 or more is legal with any centroid and any charge, 0 included.

Intersection table entry
^^^^^^^^^^^^^^^^^^^^^^^^

Each u–v region has one entry, at index ``{u_centroid[12:9], v_centroid[12:9]}`` (the upper 4 bits of each strip number, so regions are 128 strips wide).

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 31:19
     - x0
     - predicted x at the region's origin, quarter strips, unsigned
   * - 18:13
     - slope_u
     - change of predicted x per quarter strip of u, signed, 4 fraction bits
   * - 12:7
     - slope_v
     - as slope_u, for v
   * - 6:1
     - half_width
     - road half-width, quarter strips
   * - 0
     - valid
     - the region holds a real intersection. Pairs in a region with valid 0 give no triplet.

Candidate word
^^^^^^^^^^^^^^

The candidate store holds 256 words of 64 bits, each split over two 32-bit SRAMs. Software never sees it, but the fields fix the space-point precision.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:56
     - next entry of the same score list
   * - 55
     - end of list
   * - 54:37
     - u, v and x indices (6 bits each)
   * - 36:24
     - x, quarter strips
   * - 23:12
     - y, half strips, signed
   * - 11:0
     - summed charge

Space-point word
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:51
     - x
     - centroid of the x cluster, quarter strips
   * - 50:39
     - y
     - half strips, signed
   * - 38:27
     - charge
     - summed charge of the three clusters, at least 1 and at most 4,095
   * - 26:22
     - score
     - 0 is best
   * - 21:16
     - u_index
     - position of the u cluster in its slice
   * - 15:10
     - v_index
     -
   * - 9:4
     - x_index
     -
   * - 3:0
     - tag
     - slice tag

End-of-slice word
^^^^^^^^^^^^^^^^^

Every slice that the former starts ends with one end-of-slice word. Its charge field is 0, which no space point has.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Meaning
   * - 63
     - the u slice had more than 64 clusters
   * - 62
     - the v slice had more than 64 clusters
   * - 61
     - the x slice had more than 64 clusters
   * - 60
     - a slot of this slice was closed by a change of tag (see Ingress)
   * - 59:58
     - 0
   * - 57:51
     - space points sent for this slice (0 to 64)
   * - 50:42
     - candidates stored for this slice (0 to 256)
   * - 41:4
     - 0
   * - 3:0
     - tag

Function
--------

Ingress
^^^^^^^

Each view has a queue of 16 slots of 64 clusters. Clusters are numbered in order of arrival within their slice, from 0. Words are taken in order. For each word:

1. An idle word is dropped.
2. A cluster opens a slot if none is open, and the slot takes the cluster's tag.
3. A cluster whose tag differs from the open slot's tag closes that slot with its tag-change flag set, and then opens the next slot with its own tag.
4. A cluster beyond the 64th of its slot is dropped, and the slot's overflow flag is set.
5. An end marker closes the open slot. With no slot open, it opens and closes an empty slot that takes the marker's tag. A marker whose tag differs from the open slot's tag still closes the slot, and sets its tag-change flag.

Link ready is 0 while the skid buffer could not take another beat, as happens once the queue has no free slot for the next word, and while the next beat could take the link more than 6 slices ahead of another link (the lead limit). Ready is driven by a register, so a two-entry skid buffer takes the beats that are already on their way when the ingress stops.

The lead limit reads each link's position from the tags of the words that have crossed it, idle words aside, and not from the queue. After the last such word the link's newest slice is that word's tag. Its last ended slice is the same tag after an end marker and the tag before it after a cluster, since the cluster's slice may go on. Ready in the next cycle is 1 only while the link's newest slice is at most 4 slices after the last ended slice of each other link, or at most 2 after it when a beat crosses in the current cycle, since a beat can carry words of two slices. Distances are read modulo 16, and one of 8 or more counts as behind.

A ``rst_n`` alone moves no sender, so every position is kept over it, and after the reset the limit holds a link only while its newest slice is more than 4 slices after another link's last ended slice. A reset of both domains together, as at power-up, clears the positions (see Resets). Until a word has crossed a link after that, its position is read from the first word that is not idle in the beat that the sender presents and holds: the slice before that word's tag is then both its newest and its last ended slice. Ready then stays 0 on every link until each link's position is known, and a presented beat of two idle words is taken while the position of its own link is still unknown, two cycles after it is first presented.

With each link's slices carrying consecutive tags, and the senders' held beats within 6 slices of each other when the positions were last cleared, the limit keeps every link within 6 slices of every other (7 after a lost end marker before an empty slice), where a link's place is the slice that would open its first slot if ``rst_n`` fell at that moment. This holds for every sequence of resets, so the oldest tags of the three views never lie further apart, except where ``rst_n`` falls so close before a rising edge of ``clk`` at which a beat crosses that the sender and the former disagree on whether it crossed. Link ready falls asynchronously, so the kept position can then be one beat off, and the places up to 8 apart. The distance of 7 arises when a slice cut by a reset ends with an end marker of another tag (its own marker lost, then an empty slice). That slice is dropped with the marker, and the tag check still reads the distance correctly.

A wrong tag moves a link's position by up to 15 slices until a later word corrects it, and the other links are then held to that position. A wrong tag that reads its link 5 to 7 slices ahead of another holds that link as well, until the others have taken up to 3 more slices. Where every link is stopped at once, each by the lead limit or by a queue with no free slot for its next word while some view has no closed slot, which tags that follow one another never give, each link held by the lead limit may take a beat in every cycle that this lasts. A link held by a wrong position waits for words on the links that hold it, so a sender that sends its next words only after the held link has taken its own stops every link until the tags are corrected. A link whose tags stay 8 away from the others' is behind both ways, so every view is dropped at every check while that lasts.

After ``rst_n`` each ingress drops the words of the slice in progress, so that a slice cut by the reset is never paired. It drops every word up to and including the first end marker, or up to the first cluster whose tag differs from that of the clusters dropped before it, which then opens the first slot.

Slices
^^^^^^

While ``CTRL.ENABLE`` is 1, the former starts a slice when the previous slice has left the pairing lanes and the oldest slot of every view is closed. If the three tags are equal, the slice is started and the three slots are freed once read. Otherwise, at the moment a start could be made, each view whose tag is behind is dropped: its oldest slot is freed, and its counter in ``DROPS`` counts up. View a is behind when, for another view b, ``(tag_b − tag_a) mod 16`` is 1 to 8. The check is then made again on the new oldest slots.

Pairing
^^^^^^^

The v cluster j is a partner of the u cluster i when ``WIN_LO ≤ u_centroid_i + v_centroid_j ≤ WIN_HI`` (14-bit unsigned sum). The u clusters are taken in index order, and each one's partners in index order. Each pair is looked up in the intersection table at its region index. With du = ``u_centroid[8:0]``, dv = ``v_centroid[8:0]`` and ⌊ ⌋ the floor:

* predicted x: ``xp = x0 + ⌊(slope_u·du + slope_v·dv) / 16⌋``
* for each x cluster k of the slice, the residual ``r_k = |x_centroid_k − xp|``
* the pair gives a triplet if the entry is valid and some ``r_k ≤ half_width``. The triplet takes the x cluster with the smallest residual, the lowest index among equals.

A triplet carries:

* x = ``x_centroid_k``
* y = ``⌊(u_centroid − v_centroid) · 74 / 256⌋``, limited to −2,048 to 2,047. This formula defines y. Its factor 74/256 stands for 1/(2√3) and reads 0.13% large.
* q = ``min(4095, u_charge + v_charge + x_charge)``
* score = ``min(31, ⌊r·W_RES / 16⌋ + ⌊|q − Q_EXP|·W_CHG / 256⌋)``, with r the triplet's residual

The space-point word carries ``max(1, q)`` as its charge, so that no space point has charge 0. The score uses q itself.

Ranking
^^^^^^^

Each u cluster's triplets are ranked by score, and among equal scores by partner index, lowest first. The first four are kept. In a slice of at most 32 u clusters the fifth to the eighth are stored as well, as extras, so a u cluster with t triplets stores min(t, 8) of them. A slice of 33 to 64 u clusters stores only the kept four of each u cluster. The count of u clusters is the count of clusters in the slice's u slot, whether they have partners or not.

A u cluster's stored triplets are written to the candidate store in the reverse of rank order (worst first), so its extras are written ahead of its kept four. Write order across u clusters is u index order. A slice holds at most 256 candidates (32 u clusters of eight, or 64 of four). Which triplets are stored, and in what order, does not depend on the timing of the store or the output link.

Arbitration
^^^^^^^^^^^

The arbiter takes a slice's candidates by score, 0 first. Within one score it takes them strictly newest first (the reverse of write order). It accepts a candidate only if none of its u, v and x clusters is used by a candidate already accepted in the slice, and then marks all three as used. Each accepted candidate is sent as a space point, in the order of acceptance. After the last candidate the end-of-slice word is sent. Slices leave in the order in which they were started.

Throughput
^^^^^^^^^^

The former issues up to ``LANES`` pairs a cycle, all of one u cluster, so a u cluster with p partners takes at least ⌈p / LANES⌉ pairing cycles and one with none takes at most one. The ranker writes at most one candidate a cycle and up to eight per u cluster, and the pair generator waits for it through credits, so u clusters with few partners or with extras can take longer. A u cluster with one partner takes about 4 cycles (about 5 at one lane), and one with eight candidates stored about 8. The pairing time of a slice runs from the cycle that issues its first pair to the cycle that issues its last, both included. For a full slice (64 u clusters with 16 partners each) it is 64·⌈16 / LANES⌉ cycles: 1,024, 512, 384, 256 and 256 for one to five lanes. The planned ``LANES`` is 4, so a full slice pairs in 256 cycles. A full slice stores no extras, so the figure holds whatever triplets its u clusters have.

The next slice is loaded only after the last pair of the previous one has read the x arrays, and loading takes 32 cycles. Full slices therefore leave the output about 322 cycles apart while ``sp_ready`` is 1 (loading, the pipeline turnaround and 256 pairing cycles).

Registers
---------

The registers are reached over APB3 in the ``pclk`` domain and held in the ``clk`` domain. Addresses are byte addresses of 32-bit words, and ``paddr[1:0]`` must be 0. Bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 66

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - CTRL
     - RW
     - [0] ENABLE (0): the former may start slices
   * - 0x0004
     - STATUS
     - RO
     - [0] BUSY: the tag check is being made, or a slice is being loaded, paired, ranked or arbitrated, or the candidate store holds entries
   * - 0x0008
     - WINDOW
     - RW, guarded
     - [13:0] WIN_LO (0), [29:16] WIN_HI (0x3FFF)
   * - 0x000C
     - WEIGHTS
     - RW, guarded
     - [7:0] W_RES (16), [15:8] W_CHG (0), [27:16] Q_EXP (0)
   * - 0x0010
     - PAIR_CYCLES
     - RO
     - [15:0] the largest pairing time of any slice since reset or the last clear, saturating. A slice that issues no pair leaves it unchanged.
   * - 0x0014
     - SLICES
     - RO
     - [15:0] end-of-slice words transferred on the link, wrapping
   * - 0x0018
     - DROPS
     - RO
     - [7:0] u, [15:8] v and [23:16] x slots dropped by the tag check, each saturating at 255
   * - 0x001C
     - ERRORS
     - RO
     - [7:0] slots closed with the tag-change flag, all views, counted when they close, [15:8] started slices with an overflow flag, each saturating at 255
   * - 0x0020
     - CLEAR
     - WO
     - writing 1 to bit 0 clears PAIR_CYCLES, SLICES, DROPS and ERRORS. Reads 0.
   * - 0x1000 + 4·e
     - TABLE_ALL
     - RW, guarded
     - entry e (0 to 255) of every intersection table. A write goes to every copy, a read returns copy 0.
   * - 0x2000 + 0x400·n + 4·e
     - TABLE_n
     - RW, guarded
     - entry e of copy n alone (n below ``LANES``). The copies must be equal while ENABLE is 1, since which copy serves a pair is not specified.

Guarded accesses (writes to WINDOW, WEIGHTS and the tables, and reads of the tables) are done only while ENABLE is 0 and BUSY is 0. Otherwise they end with PSLVERR, a write has no effect and a read returns 0. This keeps every slice paired and scored against one setting. To change a setting, software clears ENABLE, polls until BUSY is 0, writes, and sets ENABLE again. Slices keep arriving in the queues meanwhile, up to 16 per view.

A write to a read-only register has no effect and ends without PSLVERR. An access to any other address, or with ``paddr[1:0]`` not 0, ends with PSLVERR, a read returns 0, and a write has no effect. The tables are SRAM, so their contents survive ``rst_n`` and are unknown after power-up.

APB timing
^^^^^^^^^^

Every access is passed to the ``clk`` domain and its answer passed back, so PREADY is 0 for several ``pclk`` cycles of the ACCESS phase. Accesses are done one at a time in the order received, so two accesses to one address never overlap. The bridge's request and acknowledge each cross through a two-stage synchronizer. Its address, data and write registers have no reset and are held stable while the request is pending.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. The register file and the ``clk`` half of the bridge drive the table port, so in functional operation they take ``rst_n`` through a synchronizer for its assertion as well, and are cleared at the second or third rising edge of ``clk`` after ``rst_n`` falls. The table port's enable, write enable, address and write data therefore change only at rising edges of ``clk``. ``test_mode`` bypasses the synchronizers, so that the reset pins reach every flop directly. With ``test_mode`` at 1 and ``scan_en`` at 0, which is the scan capture state, the former works as in functional operation, except that each unit leaves reset as soon as its reset pin rises. Both resets are then asserted and released together, and the release timing of the synchronizers does not apply.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the ``clk`` domain: queues, arrays, lanes, ranker, free map, head sets, arbiter, output FIFO, registers and counters. ``u_ready``, ``v_ready``, ``x_ready`` and ``sp_valid`` are 0 from the assertion until the domain leaves reset. The tables and the lead limit's link positions keep their contents. Slices held in the queues are lost, and each ingress then drops the slice in progress on its link (see Ingress). The APB slave keeps running, and clears its half of the bridge through a synchronizer. An access that ends at one of the first three ``pclk`` edges after the assertion may end normally. Any other access in progress, or started while the ``clk`` domain is in reset, ends with PSLVERR and reads 0. A write that it carried may or may not have been done. A table write cut by the reset leaves the addressed entry with its old or its new word, the same in every copy, and no other entry changes.
   * - ``presetn`` alone
     - Clears the APB slave and the ``pclk`` half of the bridge. The ``clk`` half of the bridge is cleared through a synchronizer, at a ``clk`` edge, so that no register or table sees a partly cleared request. The requester is reset with ``presetn`` as well, since PRESETn is the APB bus reset, so an access in progress at the assertion is abandoned. A write that it carried may or may not be done, and is never done twice. Traffic on the links is not affected.
   * - both
     - Both domains are cleared, and so are the lead limit's link positions (see Ingress). Either may be released first.

Each reset must be held low for at least 4 cycles of ``clk`` and 4 cycles of ``pclk`` (160 ns at the nominal clocks), which covers the two-stage synchronizer in its own domain and the two-stage path of the assertion into the other domain's half of the bridge. After ``rst_n`` rises, the register file and the bridge leave reset on the third rising edge of ``clk``, and every other unit on the fourth, since each unit takes the release through a register of its own. Link ready rises at the fourth edge (the first with ``test_mode`` at 1) on every link that the lead limit and its skid buffer allow. After a reset of both domains together it rises at the fourth edge at the earliest (the second with ``test_mode`` at 1), once every link's position is known. Both domains are reset together when ``rst_n`` and ``presetn`` are low at the same rising edge of ``clk``. Where they overlap by less than one cycle of ``clk``, the positions may or may not be cleared. At power-up both resets must be held low together for at least 4 cycles of ``clk`` with ``clk`` running, since a ``rst_n`` alone leaves the positions undefined. The APB slave sees the ``clk`` domain out of reset within 3 further cycles of ``pclk``. An access whose ACCESS phase begins before then ends with PSLVERR after one wait state, and a later one is served. After ``presetn`` rises, the APB slave leaves reset on the third rising edge of ``pclk``, and an access started before that is held with PREADY at 0 until it can be served.

Slices lost to a reset
^^^^^^^^^^^^^^^^^^^^^^

A ``rst_n`` loses every slice held in the queues, and also each link's slice in progress at the reset, or the next slice if the reset falls between two slices. The lead limit keeps the first slots after the reset within 6 slices of each other (7 after a lost end marker before an empty slice), whatever resets came before it, so the tag check then drops at most 6 more slices (7 in that case) from a view that is behind before all three agree, and the first slice started after the reset is the same slice of every link. A ``presetn`` loses no slice.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two triplets of one u cluster with equal scores
     - the lower partner index ranks first
   * - candidates of one slice with equal scores
     - newest first, so of one u cluster the better-ranked is taken first, kept or extra
   * - a u cluster with more than four triplets
     - up to four extras are stored, as given under Ranking
   * - two candidates share a cluster
     - the first in arbitration order is accepted, the other rejected
   * - two x clusters at the same residual
     - the lower x index is taken
   * - table or scoring write while ENABLE is 1 or BUSY is 1
     - PSLVERR, no effect
   * - APB access during ``rst_n``
     - PSLVERR, with the exceptions stated under Resets
   * - APB access started while ``presetn`` is low
     - held with PREADY at 0, and served after the release
   * - write by TABLE_ALL and TABLE_n
     - accesses are done in order, the later write wins
   * - link transfer while its ingress is in reset
     - impossible: ready is 0
