Runs r025 to r027: the port outputs and the walker seeded at the middle of the spine
====================================================================================

Run r024 left the spine overflowing after the clock tree (R10) and its placed setup at -194.3 ps. Its placement
shows why. The units that gather from or serve all eight ports stood wherever their wires pulled them, and the
wires pulled them apart:

==================================================== ============================= ==================================
Unit (mean x of its flops, r024)                     Where it stood                Where the plan puts it
==================================================== ============================= ==================================
Chain walker                                         x = 70 um (west)              middle of the spine (x = 235 um)
Crossbar port selections and output registers        x = 128 to 293 um             beside the buffers
Crossbar buffers                                     x = 82 to 255 um              middle of the spine
Staging entries                                      x = 377 um (east)             east, before the packer
==================================================== ============================= ==================================

A port's selection takes one word from each of the sixteen buffers. Each buffer word is a single net to all eight
ports' selections, so while the ports stand from edge to edge, a selection costs the placer nothing wherever it
lies inside that span, and it lies beside its own port. Every buffer word then runs the length of the spine (800
nets across x = 160 um in run r022). With the selections together, each buffer word stays short and only each
port's own 73-bit response word runs out to its pins.

The changes
-----------

* The egress gathers merge each bank column's two words first, into a kept word (commit 65b19f1), so that one
  256-bit bus leaves each column instead of two. The bench passes 13 of 13 items with unchanged figures; top
  coverage and mutants pass (``signoff run --only lock,design,bench,coverage,mutants``).
* Global placement starts with the crossbar's port output registers (eight columns of 8 um in port order, 592 flops)
  and the walker's 446 flops held at the middle of the spine, and frees them before scan stitching (commit 5bb284d,
  ``flow/hcs_top/seed.tcl``).
* Global route takes the tree's spacing rule off its 565 root nets before it starts (run r025 below).

Run r026: placement
-------------------

Run r026 places the top from commit 5bb284d. The floorplan and scan check passes. Setup at SS with placement
parasitics:

============ ============ ============ ============
Run          WNS          TNS          Hold at FF
============ ============ ============ ============
r024         -194.3 ps    -8.55 ns     -11.7 ps
r026         -30.4 ps     -0.12 ns     -5.7 ps
============ ============ ============ ============

The walker's flops now lie at x = 212 to 259 um, the port selections' other flops at 161 to 203 um on average, and
the staging entries at 286 um on average. Nets across north-south cuts through the spine (nets with pins on both
sides, from a script over the placed database):

========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Cut (um)   60     100    130    160    190    235    270    300    340    380    420
r022       1,258  2,494  3,366  3,423  3,100  2,816  2,715  2,725  3,007  2,348  1,922
r026       1,174  2,483  3,081  2,710  2,836  3,004  2,528  2,783  2,739  2,188  1,660
========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

At x = 130 um, 907 of the 3,029 attributed nets come from the port fronts' request buses, 553 from the crossbar's
port units, 429 from its buffers and 292 from the ingress writer. The request buses (eight ports of 93 bits, each to
all eight banks) cross every cut between bank columns whatever the placement.

The global-route probe of the placement (``CONGESTION_ITERATIONS=10 make top-congestion``) converges now. Sums of
overflow over the overflowing gcells:

====================== ========== ========== ==========
Run                    5 passes   10 passes  Router's total after 10
====================== ========== ========== ==========
r022                   12,656     3,546      3,302
r026                   638        32         11
====================== ========== ========== ==========

The map is ``runs/images/top_congestion_r026.png``: the spine is still full along its length, but the router finds
room.

Run r025: global route with the tree's spacing rule
---------------------------------------------------

Run r025 took the r024 tree (r024t) on to global route with five passes, to reach a routed top however dirty. After
its five passes the router did not stop: it took the tree's double-spacing rule off twenty clock nets
(``GRT-0273 Disabled NDR (to reduce congestion)``) and ran five more passes, round after round. After 50 minutes it
was stopped. The tree gives that rule to 565 root nets, so at about ten minutes a round the router would have needed
hours. Global route now takes the rule off every net before it starts. Run r025 was then restarted on the r024 tree
and stopped again once r026 showed the better placement.

Run r027: the whole crossbar seeded as one block
------------------------------------------------

Run r027 seeded all 5,678 of the crossbar's and the walker's flops: the sixteen buffers in a block west of the
middle (north banks' buffers along its north edge, south banks' along its south edge, in column order), the port
units between them, and the walker east of the block. The aim was to shorten the buffers' free flags, which wait on
every buffer's offers. Placed setup fell to -440.9 ps with TNS -88.0 ns at SS, and the global-route probe summed
75,826 after five passes (r026: 638), much of it in the banks' rows on either side of the block, where the router
spilled what the block's mouth could not carry. The seeding went back to the output registers and the walker
alone.

Run r026: clock tree and hold repair
------------------------------------

The tree puts the banks' clock pins at 310.9 to 353.4 ps and the top's 24,318 registers at 672.6 ps on average at
SS. Before any repair, setup misses at 1,729 endpoints, worst -124.5 ps. Setup repair in the tree stage ran at about
six moves a minute; after 110 moves WNS stood at -66.2 ps, then the repair removed two buffers on a bank-7 request
input, which went to -184.1 ps, and it kept going past its iteration bound. It was stopped and the stage run again
with hold repair only (``TOP_CTS_REPAIR = hold``, commit ffcd92e), which inserted 8,185 hold buffers in 14 minutes:

============================ ================ ================
After the tree (SS, FF)      Worst            Total
============================ ================ ================
Setup at SS                  -124.5 ps        -41.69 ns
Hold at FF, before repair    (10,204 ends)    not reported
Hold at FF, after repair     -65.0 ps         -0.53 ns
============================ ================ ================

The hold repair could not close a scan input of port 7's front (``rq_tag[5]``, -65.0 ps, ``RSZ-0064``). The worst
setup paths, read in a session of the tree's database with placement parasitics:

* The crossbar buffers' free flags (``port_free``), -124.5 to -100 ps. A path starts at a buffer entry's port
  register, decodes the buffer's offer, goes through the ports' grants and every buffer's held offers, and ends at
  a free flag: eleven levels of logic and a fanout tree, about 870 ps.
* Bank 3's request and ingress-write inputs (``rq_data``, ``wi_data``), -123.1 and -122.2 ps: from the port fronts
  and the ingress writer at the west end to the east column.
* Port 5 front's head skid entry (-111.4 ps) and the packer's credit flag (-104.3 ps).

Run r026: global route after the tree
-------------------------------------

Global route of the tree (thirty passes allowed, the tree's spacing rule off 586 nets) converges, unlike run r022d.
Sums of overflow over the overflowing gcells:

====================== ========== ========== ==========
After                  5 passes   10 passes  15 passes
====================== ========== ========== ==========
r022d                  19,054     11,767     18,142
r026                   4,069      936        stopped
====================== ========== ========== ==========

After ten passes 798 of the 936 lie in the spine, the rest at the banks' edges. Passes took about 2.5 minutes each
up to the fifth and about 5 minutes after it. The run was stopped at the twelfth pass, for two reasons: a copy
(r026d, below) had shown that the stage stops after the main route if any overflow is left, and thirty passes would
not have left time to route this session.

A copy of the tree, r026d, routed with three passes to reach detailed routing sooner. The main route kept its
overflow (router's total 7,477: M6 3,191, M4 1,528, M2 1,932), but the stock stage then routes incrementally around
power recovery without ``-allow_congestion`` and stopped there with ``GRT-0116``. The stage's hook now passes that
flag on to the incremental routes when the stage's arguments carry it (commit f7112cf), and r026d was started again
with ten passes.

Run r026d: global and detailed route
------------------------------------

With ten passes the main route of r026d took 43 minutes (the pin-access step 8 more) and left the router's total
overflow at 879, most of it on M6, M4 and M2 in the spine:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1140371        547067           47.97%             5 /  1 / 175
   M3             1746078        935073           53.55%             0 /  3 / 19
   M4             1595814        888064           55.65%             5 /  0 / 277
   M5             1536713        838401           54.56%             1 /  3 / 23
   M6             1143189        526561           46.06%             3 /  0 / 385
   M7             1173969        264742           22.55%             0 /  0 /  0
   Total          8336134       3999908           47.98%            14 /  7 / 879

The congestion report after the stage sums to 775 (667 in the spine). Detailed routing started from that, with
antenna repair left out and at most six iterations (``DETAILED_ROUTE_END_ITERATION = 6``). Its first iteration
reached 20% in ten minutes with 27,238 violations and 23 GB of memory, so six iterations would have run for hours.
It was stopped and started again with ``DETAILED_ROUTE_END_ITERATION = 1``, to reach a routed top and the whole
sign-off sooner, however dirty. Pin access took 12 minutes and the first iteration 60 minutes on 15 threads (peak
memory 36.7 GB), and left 169,619 violations:

.. code-block:: text

   Completing 100% with 141496 violations.
   [INFO DRT-0199]   Number of violations = 169619.
   Total wire length = 2332162 um.
   Total number of vias = 2003929.
   [INFO DRT-0195] Start 1st optimization iteration.

That setting bounds the last iteration's number, not the count, so a second iteration followed. It reached 20% in
19 minutes with 154,447 violations, and it was stopped there, since with the fill, final report and GDS after it
the whole sign-off could not have finished in this session. No routed database was written. The top's detailed
route, GDS and whole sign-off are still to come; a clean detailed route needs a global route with no overflow
first, so the spine's wires (R10) and the crossbar's free-flag path stay the next work.

What was not run: setup repair after the tree, antenna repair, the fill and final stages, GDS, extraction, flat
timing, the top's scan shift and IR drop, and every sign-off check of the routed top.
