Run r022: the top with its edge pins beside the banks
=====================================================

Run r022 builds the top with ``make`` from commit 4fc3ce3 against the signed-off bank of run r020 and its views.
Two changes since run r021 go into it:

* The staging entries' clock-gate enables come from a write register (commit fb4b3a6). In run r021, after the
  clock tree, they were the worst paths at -239.6 ps.
* The north pins (the eight core ports) and the south pins (scan, APB, clocks and resets) stand only in the five
  corridors where no bank lies: the two side margins and the three channels (commit 4fc3ce3). The scan chains keep
  each clock gate's flops together.

Why the pins moved
------------------

Fresh sessions read the r021 placement as a DEF with edited copies of the bank abstract and ran ten global-route
passes (4 to 10 minutes each). They show where the router's capacity over the banks goes:

* With the bank's real M6 shapes as the abstract's M6 obstruction (M1 to M5 still covering the whole bank), the
  router's M7 resources fell from 2,587,431 to 1,515,753, and the congestion report after five passes summed to
  18,253, most of it over the north row. The real shapes cover 83% of the bank's area on M6, so the top could not
  cross the banks on M6 either.
* With the M6 obstruction cut into columns (7.8 um obstructed, 3 um free) the sum after five passes was 1,988. Such
  an abstract would need a bank whose M6 signals keep out of the gaps, and the bank rebuilt and signed off again.
* With the pins moved into the corridors and the abstract unchanged, the north row's overflow after five passes
  was 4 (11,228 with the pins over the banks in run r021). The 8,703 that remained over the south row came from the
  south pins, still over the south banks in that test.

So no wire of the top has to cross a bank any more, and the bank is unchanged.

Placement
---------

From the r022 floorplan log:

.. code-block:: text

   Top outline derivation
     top cells (synthesized)       12594.3 um2 (78698 cells)
     core                          467.964 x 211.680 um (99058.6 um2)
     spine                          75.600 um (y 69.120 to 144.720)
     north edge: 1368 pins in 1582 slots from 1.552 to 469.116 um
     south edge:   32 pins in  483 slots from 1.552 to 24.016 um
     south edge:   32 pins in  207 slots from 122.192 to 132.048 um
     south edge:   32 pins in  205 slots from 338.064 to 347.868 um
     south edge:   32 pins in  485 slots from 446.032 to 469.116 um
     south edge:  168 pins in  202 slots from 230.220 to 239.888 um

The floorplan and scan check passes (``make check-top-floorplan``). Its new pin rule (north and south pins on M5 or
M7, none over a bank) was seen to fail on the r021 placement, whose edge pins stood over the banks: it reported
1,433 pins with ``lies over a bank`` and exited with an error. The placed top has WNS -50.3 ps and TNS
-2.80 ns at SS (r021: -48.3 ps and -0.17 ns). The worst path runs from the packer's slot register to its credit
flag through 280 ps of buffered wire; port 7's front, now fed from the east margin, has the next ones (-38.6 ps).

Global route of the placement (``CONGESTION_ITERATIONS=10 make top-congestion``), sums of overflow over the
overflowing gcells by band:

====================== ========== ========== ========== ========== ========== ========== ==========
Run, after             North, H   North, V   Spine, H   Spine, V   South, H   South, V   Sum
====================== ========== ========== ========== ========== ========== ========== ==========
r021, 5 passes         2,136      9,092      7,344      89         442        2,291      21,394
r021, 10 passes        7,193      1,873      4,979      51         97         62         14,255
r022, 5 passes         1,016      119        8,839      14         2,352      316        12,656
r022, 10 passes        22         3          3,361      34         75         51         3,546
====================== ========== ========== ========== ========== ========== ========== ==========

After ten passes the router's own total overflow was 3,302 (M6 1,331, M4 1,018, M2 867). What remains lies in
the spine, most of it between x = 120 and 200 um, west of the middle, where the port fronts and the crossbar meet
the banks' request and read buses. The map is ``runs/images/top_congestion_r022.png``.

Clock tree
----------

The tree is the same in every variant below (``4_1_cts``): the eight banks' clock pins at 295.9 to 318.5 ps and the
top's 24,318 registers at 630.9 ps on average, at SS. Before any repair the worst setup path is a core-port input
into a port front's skid clock gate (``cp7_req_valid`` to ``g_front[7].u_second_gate``, -178.8 ps): the input
arrives 470 ps into the cycle and the gate's clock runs 215 ps ahead of the registers. The staging gates, worst in
run r021 at -239.6 ps, no longer show among the worst paths. 1,063 endpoints failed setup.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Variant
     - Repair after the tree
     - Outcome
   * - r022
     - Setup on every failing endpoint, 8 threads
     - Stopped after 85 minutes of setup repair at 760 moves: WNS -79.7 ps (bank 0's ``scan_in[1]``), end TNS
       from -32.6 to -11.5 ns
   * - r022b
     - Setup on the worst 10% (TNS_END_PERCENT = 10), then hold, 6 threads
     - Stopped after 90 minutes, still in setup repair at 500 moves: WNS -79.7 ps, end TNS -12.7 ns
   * - r022c
     - Setup on the worst endpoint only (TNS_END_PERCENT = 0), 8 threads
     - Stopped after 10 minutes; the same moves as r022
   * - r022d
     - None (TOP_CTS_REPAIR = 0), 8 threads
     - Tree only, 4.5 minutes; global route below

Setup repair moved about ten cells a minute at this size, so a repaired top could not reach detailed routing in
this session. Run r022d took the unrepaired tree on to global routing (commit 0225d8b: thirty passes, going on with
what overflow is left, no repair after global route), to reach detailed routing and the whole sign-off sooner.

Bank 0's ``scan_in[1]`` pin lies at the east end of the bank's pin edge, about 100 um from the west margin where
run r022 put its scan port. The next placement puts each column's scan ports in the corridor east of it. The port
fronts' skid gates now open on the registered ready instead of the accept, so that no core pin reaches a clock-gate
enable.

Global route after the tree (r022d)
-----------------------------------

Sums of overflow over the overflowing gcells, by band:

====================== ========== ========== ========== ========== ========== ========== ==========
After                  North, H   North, V   Spine, H   Spine, V   South, H   South, V   Sum
====================== ========== ========== ========== ========== ========== ========== ==========
5 passes               1,985      383        12,176     10         3,925      575        19,054
10 passes              739        91         9,925      82         755        175        11,767
15 passes              10,058     1,085      6,164      257        506        72         18,142
====================== ========== ========== ========== ========== ========== ========== ==========

The tree adds about half as much overflow again to the placement's (12,656 after five passes there). The banks'
and corridors' bands have no overflow of their own: their horizontal overflow lies in gcells of zero capacity just
inside the banks next to the spine, where the router spills spine wires it has no room for. Between the tenth and
the fifteenth pass the router moved overflow out of the spine into the north row's edge, and the sum rose again.
Passes slowed from about 2 to about 10 minutes each once past the fifth, and the run was stopped after fifteen,
since it was not converging. It gave no routed database. The r023 placement's tree (r023t) gave 16,336 after five
passes of the same probe, so the new south pins do not change the picture.

Wires across the spine
~~~~~~~~~~~~~~~~~~~~~~

A script over the r022 placement counted the nets whose pins lie on both sides of a north-south cut through the
spine (a lower bound on the wires that cross it, since a route can cross more than once):

========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Cut (um)   60     100    130    160    190    235    270    300    340    380    420
Nets       1,258  2,494  3,366  3,423  3,100  2,816  2,715  2,725  3,007  2,348  1,922
========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

At x = 160 um, 2,858 of the 3,423 nets are buffered or synthesized nets without a bus name. A second script walked
back from each crossing net's driver to the first register, bank pin or port (a probe, not part of the flow) and
attributed the 3,368 nets that have pins in the spine:

============================================ ======
Source of the net                            Nets
============================================ ======
Port fronts (the eight request buses)        882
Crossbar load and acknowledge buffers        800
Bank read data (``rd_data``)                 512
Ingress writer                               284
Other bank outputs                           259
Crossbar ports                               229
Core ports, other                            156
Egress                                       94
Top ports, APB bridge, resets, registers     152
============================================ ======

Each port's request bus runs the length of the spine to reach all eight banks, and each bank's buffers reach all
eight ports, so these buses cross every cut whatever the placement. The spine's 75.6 um offer about 4,100
east-west tracks on M2, M4 and M6 after the router's reserves, so the busiest cut needs about 85% of them before
any detour, and the clock tree's wires come on top. The spine's height follows from 53% utilization at 2.2:1, which
the requirements fix, so the fix has to come from fewer or shorter wires across the cut. Finding R10 stays open.

Run r023: the next placement
----------------------------

Run r023 placed the top from commit 9b4146d, with the port fronts' gates on the registered ready and each bank
column's scan ports in the corridor east of it, for the next session to take on. Its synthesis gave 78,308 cells and
its floorplan and scan check passes, but placed setup is worse: WNS -169.5 ps, TNS -3.68 ns at SS (r022: -50.3 ps).
The worst paths run from port 7's allocate grant register to the transmit handler (-169.5 to -130.1 ps), then a
response output of port 2 (``cp2_rsp_data[54]``, -122.5 ps). With the core ports' pins spread over the whole north
edge, from the west margin to the east margin, logic that gathers from all eight ports spans the die; in r021 the
pins spanned 104 to 366 um. That is the price of the corridors, and the next placement has to weigh it against the
congestion over the banks.

The r023 placement's tree alone (a copy, r023t, with TOP_CTS_REPAIR = 0) puts the top's registers at 668.3 ps on
average and the banks' clock pins at 314.4 to 339.0 ps. Before repair the worst setup paths are port 7's allocate
grant into the transmit handler (-267.7 ps) and, at -199.2 ps, the head skid gate of port 0's front. That gate no
longer sees the core's ``req_valid``, but its enable still waits for the pop, which runs from the front's bypass
select through the head's decode and credit check (about 780 ps of logic and wire) into a gate whose clock comes
191 ps before the registers'. Taking the pop out of the gate's enable (a hold path on the skid entries' data instead
of the gate) is the next RTL step for this path.

Run r024: the port fronts' gates on registers only
--------------------------------------------------

Run r024 placed the top from commit 0f55c89, where the port fronts' skid and dispatch clock gates open on
registers only (79,078 cells at synthesis, the hold path included; the floorplan and scan check passes), and a copy
(r024t) built the tree alone, to check those gates. After the tree, every port front's
gate meets setup at SS with room (read with placement parasitics in a session of the tree's database):

=================== ===================================== =====================================
Gate                r023t, worst of the eight fronts      r024t, worst of the eight fronts
=================== ===================================== =====================================
Dispatch register   -110.5 ps (port 7, from req_valid)    +129.8 ps (port 3)
Head skid entry     -199.2 ps (port 0, from the pop)      +361.4 ps (port 6)
Second skid entry   -168.4 ps (port 7)                    +202.3 ps (port 6)
=================== ===================================== =====================================

The worst crossbar entry gate is at +106.9 ps. The pop now reaches the head's data inputs, where the head's
paths show at -85.8 ps after placement (port 7) and are not among the eight worst after the tree. Placed setup is
WNS -194.3 ps and TNS -8.55 ns, on the packer's credit flag (r022: -50.3 ps on the same path family); after the
tree the worst paths are that flag (-240.7 ps) and the crossbar buffers' port-free flags (-164.6 to -151.7 ps).
The top's registers average 646.6 ps of clock arrival. Placed WNS has moved between -50 and -194 ps over the
three placements r022 to r024 on paths that span the spine, so the placement's timing is not stable from run to
run; no repair ran on r024.
