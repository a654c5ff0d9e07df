Runs r029 and r029b: the top on the denser bank, with a grid that leaves the spine's tracks free
================================================================================================

Run r026d left 169,619 detailed-route violations, nearly all in the spine, where 2,700 to 3,081 nets cross it
(``runs/r026d_top_routed.rst``). Two causes were found for the shortage of tracks, and a third was found while
r029 was running:

* The spine is only as tall as the outline leaves between the two bank rows. Run r028 builds the bank at a target
  density of 0.65, 63.72 um tall instead of 68.04 (``runs/r028_bank_dense.rst``).
* The top grid's via stacks. A script over the floorplan's supply shapes (every M2, M4 and M6 track in y = 70 to
  145 um, counted as closed when a supply shape, widened by the layer's spacing and half its wire width, covers it
  anywhere in x = 100 to 111 um) gives the share of each layer's tracks that a long east-west wire cannot use:

  ============================================ ======= ======= =======
  Grid                                         M2      M4      M6
  ============================================ ======= ======= =======
  r026d: M5 straps, full M5-to-M8 arrays       14.1%   33.0%   31.1%
  r029: M5 straps, three-row M5-to-M8 stacks   14.3%   33.4%   11.4%
  r029b: M3 straps, three-row M3-to-M8 stacks  14.3%   10.3%   10.5%
  ============================================ ======= ======= =======

  The M2 share is the rails. With M5 straps, the stack from each M2 rail up to M5 puts an M4 pad beside every
  rail, under every strap of its net; with a via array over the whole crossing of an M5 and an M8 strap, the
  stack from M5 to M8 leaves an M6 pad 1.57 um tall under every M8 strap. Global route does not see these small
  pads: it derated M4 by 8.6% and M6 by 11.3% over the whole die in both r026d and r029, the same as M5 and M7.
  So it promised M4 and M6 tracks that the detailed router could not use, which is what run r026d's record
  found ("global route saw little overflow there").

The drop analysis of r026d (5.81% and 6.37%) is also answered in the same grid: the M8 and M9 straps now stand at
5.4 um for each rail instead of 10.8, 1.6 um wide (the layers' widest is 2 um).

Run r029: placement and tree
----------------------------

``make top-place check-top-floorplan top-cts`` at commit 20f7b49 (M5 straps with three-row stacks to M8, denser
M8 and M9, register arrays mapped one word an entry in synthesis), in ``build/hcs_top_r029``, with the r028 bank
on make's command line: its folder, its synthesis report and final report (before its ECO), and its views written
from the routed database before its ECO (``build/hcs_bank_d65/views_pre``; the ECO changes no pin or outline).
The committed flow still builds the bank at 0.57.

The outline follows from the routed bank's cell area (3,064.4 um2 before the ECO, against 2,984.4 um2 in run
r020) at 53% and 2.2:1: die 475.04 x 216.00 um (r026d: 470.61 x 214.38), spine 86.4 um (y = 64.8 to 151.2)
against 76.1, channels 11.81 um. The top synthesizes to 78,798 cells (r026: 79,592). The floorplan and scan check
passes (105 chains; the top's 41 of 69 to 603 flops).

============================================== ==================== ====================
Figure (flow's own, SS setup, FF hold)         r026                 r029
============================================== ==================== ====================
Placed setup WNS / TNS                         -30.4 ps / -0.12 ns  -27.7 ps / -0.25 ns
Placed hold                                    -5.7 ps              +0.7 ps
Banks' clock pins after the tree               310.9-353.4 ps       320.0-343.6 ps
Top registers' mean clock arrival              672.6 ps             660.5 ps
Hold endpoints before repair                   10,204               10,978
Hold buffers inserted                          8,185                8,038
Setup WNS / TNS after the tree and hold repair -124.5 ps / -41.7 ns -165.3 ps / -71.5 ns
Hold after repair                              -65.0 ps             -27.9 ps
============================================== ==================== ====================

Nets across north-south cuts of the placement (nets with pins on both sides):

========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Cut (um)   60     100    130    160    190    235    270    300    340    380    420
r026       1,174  2,483  3,081  2,710  2,836  3,004  2,528  2,783  2,739  2,188  1,660
r029       1,226  2,234  2,924  3,212  2,802  3,157  2,607  2,857  2,886  2,222  1,698
========== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Setup after the tree fails at the banks' request and ingress inputs at both ends of the spine (bank 7's
``rq_data`` -165.3 ps, bank 3's -156.5 ps, bank 3's ``wi_data`` -141.6 ps, bank 0's and 4's -108.4 and -119.3 ps),
at 539 endpoints of the port fronts (-100.3 ps), in the packer and the crossbar's bank buffers (-134.8 ps), and in
the staging (-86.5 ps). The die is 4.4 um wider and the spine 10 um taller than in r026, and no setup repair runs
after the tree.

Global route of r029 was started with the committed stage and stopped after two passes, once the M4 pads had been
counted (the table above), since its capacity would have been as blind to them as r026d's.

Run r029b: the r029 tree with the M3 grid
-----------------------------------------

``flow/hcs_top/regrid.tcl`` (commit 53874cd) takes r029's tree, removes its grid's wires and pins, builds the grid
of ``flow/hcs_top/pdn.tcl`` again and legalizes the cells. The placer's check counted 13,193 cells, the flops
among them, whose M2 pins the new M3 straps would cover (DPL-0010); legalization moved cells by 0.1 um on average
and 2.0 um at most, and the check then passes. A top built by the committed flow gets this grid at the floorplan,
before placement, so r029b is r029's placement with the new grid rather than a rebuild from the committed flow.

Run r029b: global route
-----------------------

``make top-grt`` on the regridded tree (thirty passes allowed, layer adjustments as committed: M2 0.30, M3 0.20,
M4 to M7 0.05). The sum of overflow over the overflowing gcells after five passes was 37, in 35 gcells, 34 of it
in the spine (r026d: 4,069, 3,837 in the spine), and the route converged with no overflow at all in 25.7 minutes
on 7 threads (r026d: a router total of 879 after ten passes, stopped there):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1283588        535900           41.75%             0 /  0 /  0
   M3             1915998        930739           48.58%             0 /  0 /  0
   M4             1789734        919142           51.36%             0 /  0 /  0
   M5             1797275        837372           46.59%             0 /  0 /  0
   M6             1300581        599409           46.09%             0 /  0 /  0
   M7             1302578        255931           19.65%             0 /  0 /  0
   Total          9389754       4078493           43.44%             0 /  0 /  0

The router's capacity still leaves the grid's small pads out, so it promises about 10% more M4 and M6 in the
spine than the detailed router can use, against a third more in r026d.

Run r029b: detailed route
-------------------------

``make top-route`` with ``DETAILED_ROUTE_END_ITERATION = 5`` and ``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, 12 threads on
CPUs 0 to 11 (shared for its first 30 minutes with the bank's ECO on CPUs 7 to 14). Pin access took 6 minutes,
the first iteration 50 minutes (peak 35.8 GB), and it left 77,928 violations against r026d's 169,619:

.. code-block:: text

   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      0      0      0      0      1      0      0      0      0      0      0
   Cut Spacing          0      0      0      1      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0   1341      0    806      0     92      0     60      0
   EOL                  0      0   3333      0   1526      0   1013      0    205      0     30      0      3
   Metal Spacing      697      0   2138      0   1481      0   2393      0    720      0   2153      0      7
   Recheck             23      0   6934      0   4737      0   1661      0    453      0     82      0     26
   Short                0      1   7707    637   4170    124   2765    127    729      5   2369      2      7
   eolKeepOut           0      0  15637      0   5335      0   5108      0   1127      0    153      0      9

Against r026d, M4's violations fell from 40,663 to 12,941 and M6's stayed at about 4,800 (4,827 and 4,787),
while M2 (35,749 against 59,399) and M3 (17,249 against 42,059) keep most of what is left: where cells crowd the spine, their pins' access
on M2 and M3 is now what the router fights over. The second iteration brought the count down to 70,283 at 20%,
64,013 at 30% and 53,056 at 60% of its work (r026d's second iteration: 154,447 at 20%). It was stopped there,
after 34 minutes, to free the memory and CPUs for the bank's second ECO round and CI, so r029b has no routed
database; the stage would have written one after its sixth iteration, beyond the session.

The tree of r029b after the grid was rebuilt (cells grey, banks blue):

.. image:: images/top_cts_r029b.png

What the runs decided
---------------------

The lower bank and the grid without pads over M4 and M6 halve the first iteration's violations, and global route
now converges with no overflow, but the second iteration removes about a third of them, so at about an hour an
iteration the top would need many hours of detailed routing, and it may not converge. What is left lies mostly on
M2 and M3, under the spine's cells. The next runs have to take load off the spine's cells and pins: the 8,038
hold buffers (5,170 of r026's hold chains end at a scan input, from the tree's skew between neighbouring flops of
a chain), and the spine's placement density, which global placement sets at the middle.
