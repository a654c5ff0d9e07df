Run r028: a denser bank, for a taller spine
===========================================

Run r026d showed that the top's spine runs out of horizontal tracks where the most nets cross it
(``runs/r026d_top_routed.rst``). The outline is fixed at RTL freeze (53% at 2.2:1), and the banks' width is fixed
by four banks and three channels across it, so the spine can only grow if the banks grow shorter. The bank's
floorplan sets its height from the placed cell area at a target density (``BANK_TARGET_DENSITY``, 0.57 in the
committed flow). Run r028 builds the bank at 0.65 to see whether it still routes and meets timing there.

It ran the committed flow at commit 18a5c3d in a folder of its own, with the density on make's command line:
``make bank-place bank-cts bank-grt bank-route bank-final bank-eco BANK_WORK=build/hcs_bank_d65 BANK_CPUS=8-14
BANK_TARGET_DENSITY=0.65``. The committed flow is unchanged.

========================================= ==================== ====================
Figure                                    r020 (0.57)          r028 (0.65)
========================================= ==================== ====================
Die                                       96.12 x 68.04 um     96.12 x 63.72 um
Placed design area (cells and SRAMs)      3,948 um2, 64%       3,978 um2, 69%
Placed setup at SS / hold at FF           +44.2 ps / -11.4 ps  +35.6 ps / -10.3 ps
After the tree: setup at SS / hold at FF  +23.5 ps / +9.8 ps   +15.5 ps / +9.6 ps
Detailed-route violations by iteration    9,232, 1,654, 1,459, 12,192, 2,807, 2,083,
                                          56, 6, 5, 5, 0       242, 23, 11, 11, 0
========================================= ==================== ====================

(The r020 figures are the flow's own, from its logs in ``build/hcs_bank``.)

Detailed routing converged to no violations after eight iterations, in 2 hours 30 minutes on 8 threads (7 CPUs,
shared for part of the time with a CI dry run), against about an hour for r020. The flow's final report on the
routed database, before the timing ECO, gives setup -139.2 ps (TNS -579.5 ps) at SS and hold -5.8 ps at FF,
against -52.1 ps before the ECO in run r007 and -34.5 ps after it in run r020 (the flow's own figures; sign-off
gave +7.5 ps to the r020 bank). Its drop, fed over the bank's M6 pins, is 0.46% on VDD and 0.55% on VSS. The
timing ECO stage (``bank-eco``), timing against the extracted wires of that report, started at -129.9 ps setup and
-5.8 ps hold and reached +13.2 ps and +5.0 ps after its repair (a buffer on each of 8 clock nets, then setup and hold repair),
with 325 nets to reroute. Its detailed route was in its first iteration (2,049 violations at 90%) when the
session's records were written, so r028 has no routed ECO database, GDS, views or sign-off yet.

The routed bank of run r028, before its ECO:

.. image:: images/bank_route_r028.png

The ECO, run again
------------------

The interrupted ECO was run again from the same routed database (``make bank-eco``, same settings, 8 threads on
CPUs 7 to 14). Its repair gave the same figures (+13.2 ps setup, +5.0 ps hold, 325 nets to reroute), and its
detailed route reached no violations after about an hour; then the stage stopped with ``eco: the design has
unrouted nets`` and wrote no database. The eight clock splits had been inserted before the incremental global
route started, so the likely cause is that the nets they create were not in it (run r020's ECO had made one split
and routed). The
stage now starts the incremental route before any edit (commit 53874cd), and the third attempt routed: 2,431, 414,
304, 21, 4, 1, 1 and 0 violations in eight iterations (67 minutes on 8 threads), then fill and the final report.

============================================ ==================== ====================
Flow's final report (own extraction)         r020 after its ECO   r028 after its ECO
============================================ ==================== ====================
Setup at SS, worst / total                   -34.5 ps             -26.4 ps / -26.4 ps
Hold at FF, worst / total                    not recorded         -1.7 ps / -10.3 ps
============================================ ==================== ====================

The flow's own drop analysis, fed over the bank's M6 pins, gives 2.87 mV (0.41%) on VDD. The GDS and the three views followed (``make bank-gds bank-views``). The abstract differs from the one written
before the ECO only in the height of the obstructions over the bank, 63.383 um against 63.239 (the ECO's wires
reach higher); pins and outline are the same.

Each bank 4.32 um lower would leave the top's spine 8.64 um taller in the same outline, 84.8 um against 76.1. The
outline grows with the bank's routed cell area, though, which the denser bank raised from 2,984.4 to 3,064.4 um2
(before its ECO), so run r029 has a spine of 86.4 um (``runs/r029_top_grid.rst``).

A second ECO round
------------------

Sign-off of the first round's database (``make bank-signoff``, stopped after 25 minutes, before drc, mutants and
gatesim had ended) failed slack, with setup -37.4 ps at SS on one input path (``rq_index[10]`` to a queue's
``head_egress_match``) and hold -1.7 ps at FF at 13 register-file write inputs, and electrical, with 29 pins over
the slew limit at SS (worst 0.474 ns against 0.32, at a hold buffer's input). Lock, placement, grid, size,
structure, design, crossings, lvs, macros, equiv, routing, rtl, parasitics, corners, power, bench, coverage and
ir passed. The ECO stage now repairs slew and capacitance first (commit 6477b52), and a second round on the
first round's database found 18 slew violations (9 buffers), one setup endpoint (two cells resized) and 68 hold
endpoints (63 buffers), reaching +6.8 ps and +5.1 ps; 483 nets were rerouted, clean after seven iterations
(2,339, 294, 227, 29, 21, 12, 12, 0). The flow's final report after it reads setup -96.5 ps at one endpoint and
hold +5.0 ps, so the rerouting cost that endpoint about 100 ps. Its sign-off was started at the end of the
session and is not recorded here.
