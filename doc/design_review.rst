Design review
=============

The plan was reviewed against the requirements before design work began. Each case was worked step by step through
the plan, and only faults that could be shown with a failing case were kept. Findings R1 to R10 came from that
review. The five cases after them came up later, when the interfaces between the units were written down, and were
reviewed the same way. Every finding has been fixed in the specification.

The last column names the testbench run or flow step that covers each finding and its result. Testbench results are
from the nine runs at commit 02052ef, which all pass; a figure that misses its target says so. "Not run" means that
the step exists in the plan but has not been run, so the finding is fixed on paper only. The protocol models are described in
Packet header context store: plan, section Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The crossbar grant was registered at E4 and the granted entry was needed at the port register at E5, so the
       grant entered the bank and the data left it in one cycle. Under the bank budgets that path had -141 to -170 ps
       before any logic, and registering the grant in the bank made a load take 7 cycles.
     - high
     - Response buffers moved into the top's crossbar. Banks send ``rr_`` and ``wa_`` from registers at E3 under
       credits (``rb_``), and the match from E4 to E5 stays in the top.
     - Bank constraints with no input-to-output path. Latency run: 6 cycles, spread 0 (passes). Flat timing (not
       run).
   * - R2
     - Only bank 5 has a free segment (index 40). The allocator takes it in cycle n, the take reaches the bank at
       n+1, so 40 is still published and is handed out again, making a chain point at itself.
     - high
     - Each bank pushes free indices into a 4-entry queue at the allocator, clearing each bit as it pushes it.
       Pops return credits.
     - Errors run: drains the pool with ingress and core allocates together, checks that no segment is held twice
       and that FREE_COUNT is whole at the end (passes). Segment model (passes).
   * - R3
     - Back-to-back 8-segment headers. The 5-cycle walk loop forces a chain's head to be read about 32 cycles
       before it leaves, so about 19 entries are held on average, and 16 staging entries gave 0.71 to 0.78 segments
       per cycle.
     - high
     - 32 staging entries reserved at issue, one kept for the current chain, later chains read in the order in
       which the packer needs them.
     - Workload run after an 18,000-cycle warm-up: egress 3,999 segments in 4,000 cycles, printed as 1.000
       (passes at three decimals). The unit-level runs showed 32 entries too few (occupancy settles at 34), so
       staging has 40. Long run of 8-segment headers only: 1.000 (passes).
   * - R4
     - A 2-segment header of thread 9 puts its second segment at an index that only the head's meta word holds,
       and no operation could read the meta word. Extending a chain also needed the head's count.
     - high
     - Link with zero byte enables reads the meta word. ``be[0]`` writes next and end, ``be[1]`` writes count.
     - Directed run: follows a chain by link reads, edits its second segment, appends and splices segments and
       checks the egress bytes (passes).
   * - R5
     - A second transmit of thread 5 walks segments that the first walk freed and ingress gave to thread 9,
       sending thread 9's bytes and freeing its live segments. A transmit during ingress, or of an idle thread,
       follows stale pointers.
     - high
     - Thread states idle, receiving, ready and sending. A transmit is accepted only for a ready thread,
       otherwise it returns perr, queues nothing and is counted.
     - Errors run: double, early and idle transmits, checking that other threads' headers leave intact (passes).
   * - R6
     - A head linked to itself with end clear walks forever, so ``eg_last`` never comes and every later chain
       waits. A loop through a freed segment frees a live header, a count of 40 overflows the accumulator, and a
       count of 0 on a last segment needs a beat of 0 bytes.
     - high
     - Chain length limit (CHAIN_LIMIT, 64) and a read of a segment that is already free end the chain with
       ``eg_err``. An illegal link count returns perr and writes nothing. The packer takes a count outside 1 to 32
       as 32 with ``eg_err``. An empty ingress beat is an error.
     - Errors run: self loop, loop through a freed segment, illegal counts, then normal headers (passes).
   * - R7
     - A ``rst_n`` pulse covering one edge resets the top at edge a but the banks only at a+2. Credits from the
       banks' old state raise a port's counter to ``QUEUE_DEPTH`` + 2, so a 2-entry queue is sent 4 requests, and
       old responses arrive after reset.
     - medium
     - Each reset is synchronized and stretched to at least 8 cycles so that the levels' reset windows overlap,
       and the ports stay not ready until every level is out of reset, plus one cycle.
     - Resets run: short and long pulses of each reset alone in mid-traffic, and an access in the first cycle
       after each reset (passes).
   * - R8
     - Port 2 sends a store (tag 5) and then a load (tag 6) to bank 4. The acknowledge and the load result sit in
       separate buffers, so the load's response can return first although in-order responses were promised.
     - medium
     - Requests from one port to one bank take effect in order, and responses may return in any order.
     - Scoreboard matches by tag in every run. Directed run: store then load from one port (passes).
   * - R9
     - 40 SRAMs at 2.5 mW over about 62,900 um2 give 1.59 W/mm2 before logic. With one feed point per bump on a
       50 um grid the top's drop was 2.7%, over its former 2% share.
     - medium
     - Each bump is given as several points across its 16 um pad (1.3% in the same case). The share is 0.5% in a
       bank and 2.5% in the top. The M8 and M9 straps are sized for a row of SRAMs.
     - Sign-off IR check: bank 0.581% against its 0.5% (run r004, missed). Top with the bump feed points (not
       run).
   * - R10
     - About 1,930 east-west wires cross the spine's busiest cut against about 1,710 M4 and M6 tracks in a 50 um
       spine. A 70 um spine leaves 50 um banks at 84% of their free area before hold buffers and the clock tree.
     - medium
     - Response buffers and staging sit in the spine. The spine height and bank density are derived together at
       the first floorplan and judged by the global-route congestion map. Long wires may use M2.
     - Top global route: probes on the placed top overflowed by 490,547 (run r003), 454,315 with the egress read
       data gathered before the middle (r008a), 110,996 with an 80 um spine (r008b) and 107,130 with a 75 um spine
       and the core-port pins spread (r010), all failing. The outline
       is now sized for the final cells of both levels, which gives a 75 um spine (r009 and later). With the pins
       clear of the M7 strap columns over the banks, global route after the tree still overflows over the north row
       of banks and by about a track a gcell in the spine (r021). Over the banks the global router gives M7 almost
       no capacity because of the bank abstract's M6 obstruction (r021), so the edge pins now stand beside the
       banks, and after the tree the north row's overflow fell from 9,066 to 830 after ten passes (r022d; what
       remains is spine wires spilt into the banks' edge gcells). The
       spine still overflows after the tree (11,767 after ten passes, 18,142 after fifteen, r022d): about 3,400 nets cross
       its busiest cut against about 4,100 east-west tracks (r022). With the crossbar's port output registers and
       the walker seeded at the middle of the spine, and each bank column's read data merged beside it (r026), the
       busiest cut carries 3,081 nets, the placement's probe ends at a total overflow of 11 after ten passes, and
       global route after the tree sums to 4,069 after five passes and 936 after ten, converging. Detail-routed
       with one iteration (r026d), the top is left with 169,619 violations, 59,321 of the 59,671 reported markers
       in the spine and most where the most nets cross it: the finding stands. A bank built at 65% target density
       routes (r028) and leaves an 86.4 um spine (r029). The top grid's via stacks had closed 33% of the spine's
       M4 tracks and 31% of its M6 tracks to long wires, unseen by global route; with the rails on M3 straps both
       are about 10% (r029b). Global route then converges with no overflow, and the first detailed-route
       iteration leaves 77,928 violations, most on M2 and M3 under the spine's cells, and the second was at
       53,056 when it was stopped (r029b). The finding stays open.
   * - Same-row read and write
     - A load of lane 2 of segment 0x123 from port 1 and a store to lane 0 of the same segment from port 4 are
       granted in the same cycle. The SRAM returns every bit of a row written on the same edge inverted, so the
       load returns wrong data with perr.
     - high
     - A bank never reads and core-writes one row in one cycle. An egress read wins, and a core read and a core
       write alternate by a per-bank toggle. A read of the row that ingress writes in that cycle gets the written
       row forwarded.
     - Cases same_row_load_store and same_row_link, and the directed run (pass). Bank pipeline model (passes, and
       fails as expected without the rule or the forwarding).
   * - Free form
     - A core allocates three segments and links them for an edit that it then abandons. No transmit can take them
       because their chain belongs to no ready thread, so the segments leak and FREE_COUNT never recovers.
     - medium
     - Transmit with data bit 9 set frees the chain from ``seg`` whatever the thread's state and changes no thread
       state. Heads are never freed.
     - Case free_form_unlinked: allocate, link, free form, then FREE_COUNT (passes). Segment model (passes, and
       shows the misuse on a receiving thread's chain).
   * - Egress parity span
     - A core allocates a segment, stores lane 0 and links a count of 8. Bytes 8 to 31 keep data and parity from
       the segment's earlier life, and the walker flags a parity error on bytes that are never sent.
     - medium
     - ``rd_perr`` covers only the bytes within the count. A core load covers all 8 bytes of its lane, and a link
       read never sets perr.
     - Case parity_within_count and the errors run: short segments with bad parity beyond the count, then with
       parity inject (pass).
   * - Pushed indices
     - Index 40 of bank 5 is freed by a walk and pushed to the allocator, which clears its bit. A walk of a stale
       chain frees 40 again, finds the bit clear and sets it, so 40 is both queued and free in the bitmap and is
       handed out twice.
     - high
     - Each bank keeps its pushed indices until their credits return. A free of an index that is set in the bitmap
       or pushed is a double free: ignored, ``st_dfree`` and ``rd_dfree``.
     - Case self_link_queue and the errors run: double free while the index sits in the allocator queue (pass).
       Segment and bank pipeline models (pass). A segment held in an offer register or the ingress prefetch is not
       protected; the interface says so.
   * - Egress after core reset
     - ``rst_n`` falls while a 4-beat header has sent 2 beats. The deparser still holds the partial header and owes
       no credits for it, while the store restarts with 16 credits, so the deparser overflows and the next header is
       appended to the partial one.
     - medium
     - ``eg_reset`` is high while the core domain is in reset. The deparser empties its buffer and drops the
       partial header, and the store's credit count restarts at 16.
     - Case reset_credits and the resets run: core reset in the middle of a header, checking ``eg_reset`` and the
       next header (pass).

Segment data fetched at the packer
----------------------------------

After run r008 a change was proposed to shrink the top: the walker would read only each segment's meta word, staging
would keep the meta fields and parity bits (about 58 bits instead of 271), and a fetch unit ahead of the packer would
read the data from the lane SRAMs, freeing each segment at its data read. It was reviewed in the same way as the plan,
from the requirements, the plan and the specification only. The change is not adopted, because it needs five fixes,
three of them in the bank, and saves about 11,000 to 15,000 of the top's 78,500 cells, which leaves the top far
above its 32,000-cell ceiling and the response crossbar, the spine's congestion hot spot, untouched.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 42

   * - ID
     - Failing case
     - Severity
     - Fix it would need
   * - F1
     - Thread 5's one-segment header is walked, the thread returns to idle, and its next header is written into its
       head before the packer fetches the old data, which then leaves with the new bytes.
     - high
     - Return a thread to idle when its chain's last data read returns.
   * - F2
     - Entries are held 5 to 6 cycles longer, so the mixed workload's settled occupancy rises from 34 to about 40 of
       40 entries and egress falls below one segment per cycle.
     - high
     - Release an entry when its data read issues and carry its fields with the read, or grow staging.
   * - F3
     - A pool segment linked to itself is never free at the walk, so the walk runs to the chain limit, and a later
       data read frees it again after ingress has taken it.
     - high
     - A walked map per bank, set at the walk and cleared at the data read's free.
   * - F4
     - A discard walk and a data read free two segments of one bank in one cycle, and the free bitmap takes one, so
       a segment leaks.
     - high
     - Two free ports in the bitmap, with the push count stepping by two.
   * - F5
     - A segment that the walk found already free is freed again by its data read after ingress has taken it.
     - medium
     - No free flag on the data read of such an entry.
   * - F6
     - Core loads wait for a walk read or a data read of their bank, so a bank's free read slots fall from 7/8 to
       about 3/4 and the core figure's margin above 6.0 shrinks.
     - medium
     - Measure with two egress reads per cycle before adopting the change.
   * - F7
     - A store after transmit lands between a segment's walk and data reads and is checked against old parity.
     - low
     - State that the bytes are undefined and that ``eg_err`` may be set.
   * - F8
     - The bank gains about 50 pins and the busiest cut about 45 wires.
     - low
     - Update the pin and wire tables.
