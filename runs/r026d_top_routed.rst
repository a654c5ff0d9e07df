Run r026d: the top routed to GDS, however dirty, and its first whole sign-off
=============================================================================

Run r026d is the clock tree of run r026 (commit 5bb284d, RTL of commit 65b19f1) with ten passes of global route
(router total 879 over M6, M4 and M2; ``runs/r025_top_seeded.rst``). This run took it through one iteration of
detailed routing, fill, the final report and GDS, so that every class of violation at the top is known. It is not
a clean route: the aim was a database that the sign-off command and the project's own checks can read.

Detailed route
--------------

``make top-route TOP_CPUS=1-14 TOP_THREADS=14 DETAILED_ROUTE_END_ITERATION=0 SKIP_ANTENNA_REPAIR_POST_DRT=1``.
The flow passes the setting as ``-droute_end_iter``, and the router stops after that iteration number, so 0 runs
iteration 0 alone (with 1 it ran a second iteration, stopped in the last session). Pin access took 6 minutes, the
iteration 57 minutes (peak 36.4 GB). It left 169,619 violations, the same count as the first attempt, since the
router repeats exactly at a fixed thread count:

============== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Violation      M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
============== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Cut spacing    0      0      0      2      0      3,887  0      2,616  0      449    0      476    0
End of line    0      0      5,321  0      3,719  0      3,324  0      783    0      313    0      12
Metal spacing  843    0      3,657  0      9,795  0      4,290  0      834    0      1,385  0      93
Recheck        40     0      14,214 0      9,990  0      2,872  0      832    0      145    0      30
Short          0      1      12,946 1,234  6,697  282    11,122 305    3,280  63     1,416  354    649
EOL keep-out   0      0      23,261 0      11,858 0      19,055 0      4,818  0      1,568  0      786
============== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

(Two corner-spacing violations, on M2 and M4, are left out of the table.) The router's report lists at most 10,000
markers of each type, 59,671 in all. A script over it (marker centres) puts 59,321 of them in the spine (y = 69 to
146 um), 251 in the north bank row and 99 in the south. Along the spine, in 40 um bins from the west edge:

========= ===== ===== ===== ===== ===== ====== ===== ===== ===== ===== ===== =====
x (um)    0     40    80    120   160   200    240   280   320   360   400   440
Markers   651   1,496 4,091 7,572 7,835 10,110 5,495 9,169 6,864 3,124 2,224 690
========= ===== ===== ===== ===== ===== ====== ===== ===== ===== ===== ===== =====

They follow the cut counts of run r026 (3,081 nets across x = 130 um, about 2,700 to 3,000 from 160 to 340 um):
the spine runs out of horizontal tracks where the most nets cross it. Over the top's own area (the core less the
eight banks, 47,094 um2), the routed wire fills 24% of the raw M2 tracks, 53% of M4 and 43% of M6 on average
(309,631, 520,876 and 313,908 um of wire against pitches of 36, 48 and 64 nm), and the middle of the spine carries
about twice the average. Global route saw little overflow there, so its layer adjustments promise more than the
router can use where cell pins crowd M2 and M3.

Fill, final report and GDS
--------------------------

``make top-final top-gds``. Extraction in the final report found 104,663 nets. The flow's own drop analysis, fed
over all of the top straps, gave 3.34% on VDD and 3.09% on VSS (not the sign-off figure; see below). The first GDS
held an empty ``hcs_bank`` cell, which the sign-off lvs check refused; the flow now merges the routed bank's GDS
(commit 8c5c044), and the second GDS (``top-gds`` again on the same database) holds it.

The routed top, with the router's markers over the spine:

.. image:: images/top_route_r026d.png

Whole sign-off of the top
-------------------------

``signoff run signoff/hcs_top.toml -j 8 --out build/signoff_top`` on CPUs 0 to 7, at commit 8c5c044 with the
run r026d database. It took 2 hours 26 minutes (drc, on 212 of the
die's 1,056 windows, ended 91 minutes after the start, and routing last, at 146 minutes) and ended in SIGNOFF FAIL: 19 checks passed, 8 failed, 3 were
open (on the pending list), and 4 had nothing to judge.

============ ======== =========================================================================================
Check        Result   What it found
============ ======== =========================================================================================
lock, design PASS     also placement, structure, grid, macros, crossings, equiv, corners, parasitics, power,
                      exceptions, constrained, sdc and goals
bench        PASS     13 of 13 items, the bank tested where it stands
coverage     PASS     3 of 3 items
mutants      PASS     2 of 2 items; one control survivor (a bank's egress_valid stuck at 1)
gatesim      PASS     18 of 18 items, on the synthesized and the final netlist
size         open     74,396 cells, buffers and ties aside, against 48,000
slack        open     setup -556.0 ps at SS (5,504 of 57,284 endpoints), output setup -338.1 ps, hold -116.3 ps
                      at FF (2,955 endpoints), pulse width -16.9 ps at 7 clock pins
routing      open     42 of 46 items fail, 152,766 rule violations in all (shorts, cut spacing, end of line)
electrical   FAIL     4,137 pins over the slew limit at SS (worst 0.854 ns against 0.32), 10 over capacitance
clocks       FAIL     clock slew 422.8 ps at TT and port-register skew 112 ps at SS, at port 6's front
lvs          FAIL     2,847 shorts between nets
drc          FAIL     27 of 30 items, 16,732 markers in judged rules (M4 bends and spacing the most)
ir           FAIL     5.81% on VDD and 6.37% on VSS against 2.5%, worst inside banks 2 and 4
rtl          FAIL     476 of 24,111 registers' next states differ or are unmatched (egress staging, walker, packer)
levels       FAIL     the bank's PASS report predates a change to a file of its bench (``rtl/hcs_port_front.sv``);
                      the bank's whole run, repeated at commit 18a5c3d, gives SIGNOFF PASS with the same figures
record       error    ``runs/signoff.csv`` has no row for the top yet
============ ======== =========================================================================================

The first attempt of the run, before commit 8c5c044, also failed structure (22 APB write-data bits that no
register reads, now listed with their reason), crossings (the core reset reaches the APB side from the core
reset's own register, and an entry for shift mode matched nothing, since that mode is not searched) and lvs (an
empty bank cell in the GDS); it was stopped and run again once those were mended.

The drop analysis draws 467 mW over the 0.101 mm2 die, 4.6 W/mm2, with each bank at the 48.79 mW of its own run:
the grid was sized for less. The rtl finding is not settled; equiv (final against synthesized netlist) and gatesim
pass, so it lies between the RTL and the synthesized netlist's registers in the egress staging and packer. In the
final netlist the staging's link array (40 entries of 6 bits) is named ``link[0..4][0..47]``, so the netlist's
``link[1][0]`` holds entry 8 while the RTL's is entry 1: a likely cause, read from the netlist's names and not yet
confirmed by a run with kept register names.

The project's own checks on the routed top
------------------------------------------

* Utilization (``make utilization``): 52.7% of the core over both levels, aspect 2.195:1, channels 11.74 to 11.88 um.
  PASS. Routing added no cells (the top's standard cells are 17,243.2 um2, as after the tree).
* SLVT share (``make vt-share``): 7.1% at the top, 5.3% in the bank, 6.0% over both levels. PASS.
* Scan shift (``make scan-shift-top``, 338 s): 105 chains, 41 of the top's and 64 of the banks', 69 to 607 flops,
  54,710 in all, each shifted through every flop. PASS.
* Flat timing (``make flat-timing``) with the sign-off parasitics of both levels: FAIL in all four runs. At SS in
  func mode, setup -676.0 ps (port 7's front to bank 4's queue), with every bank's inputs arriving at 724.7 to
  1,022.2 ps against the 518 ps budget; at FF, hold -116.4 ps, with bank outputs such as ``rc_credit`` up to
  214 ps early. Clock arrival at the registers at SS: top 151.6 to 970.7 ps (mean 808.9), banks 651.9 to
  776.2 ps, register files 658.3 to 707.0 ps; at FF, top 81.9 to 561.6 ps (mean 441.2), banks 365.3 to 436.9 ps.
  Each bank alone passes at its own boundary.

What the run decided
--------------------

The top does not route in the spine that the 53% outline at 2.2:1 leaves: the markers sit where the most nets
cross the spine, and no setting of the router gives it more horizontal tracks there. The outline is fixed by the
requirements, so the tracks have to come from lower banks (a denser bank leaves a taller spine) or from fewer
nets across the spine. A bank at 65% target density (run r028) is the first of these.
