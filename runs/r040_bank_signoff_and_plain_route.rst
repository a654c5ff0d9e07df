Run r040: the rebuilt bank signed off, and the top routed from its plain global route
=====================================================================================

Cause
-----

Run r039 left the rebuilt bank after one ECO round (-71.5 ps at SS) and the top without a
detailed route: the route from the resistance-aware global route had not converged after three
iterations. This run carries the bank's rounds on from run r039's database, asks why the
resistance-aware guides route badly, and routes the top again.

The bank's second and third rounds
----------------------------------

``make bank-eco BANK_CPUS=4-11 BANK_THREADS=8`` on ``build/hcs_bank`` (run r039's first round's
database). The figures after each route are the flow's own final report (extracted, SS setup and
FF hold).

=====================================  ============================================
ECO (setup at SS / hold at FF)         second round (eco.tcl of 53c00ba)
=====================================  ============================================
before (extracted)                     -76.5 ps / -1.6 ps
after two passes, extraction reread    +34.5 ps / +1.5 ps
nets routed again                      491
final report, extracted                -80.7 ps (TNS -137.6 ps) / +3.8 ps
=====================================  ============================================

The second round took TNS from -14.15 ns to -137.6 ps, but its worst path stayed:
``er_index[2]`` (input port) through ``place3311`` (BUFx6f, 12 loads, 42.4 fF) to
``g_port[2].u_queue.head_egress_match``. The driver's own output slew was 24.1 ps; its wire to
``_21743_/B`` took 118.0 ps and arrived with 353.3 ps of slew (a probe on the final database,
``report_checks -fields {slew cap input_pins}``, script not committed). The final report's slew
list held eight pins from 351.7 to 362.8 ps against the 320 ps limit, six of them on that net. The
repair sized and swapped cells on that path in both rounds and left the net itself as it was.

``flow/common/eco.tcl`` now splits, besides the repeater nets of 32 loads or more on the paths
within the margin, every buffer-driven signal net whose loads see more than 200 ps of slew at SS
in the extraction, into two halves by x, each half on a clone of the driver fed from its input.

=====================================  ============================================
ECO (setup at SS / hold at FF)         third round (eco.tcl of 95a3e67)
=====================================  ============================================
before (extracted)                     -80.7 ps / +3.8 ps
nets split                             33 by their loads' slew (201.0 to 362.8 ps) and 4 by
                                       their load count; 45 clones
estimated, after the splits            +24.7 ps / +2.2 ps
after two passes, extraction reread    +40.2 ps / +0.8 ps
nets routed again                      172; detailed route 23 min 22 s, 7 iterations, 0
                                       violations, peak 10.9 GB
final report, extracted                +7.9 ps / +4.0 ps (+14.1 ps hold at SS, +138.7 ps setup
                                       at FF); no pin over the slew or capacitance limit
=====================================  ============================================

The worst path is now ``scan_en`` into a queue register's scan enable through seven buffers
(+7.9 ps). ``make bank-gds bank-views bank-image`` wrote its GDS and its three views (one corner
a session); the picture is ``runs/images/bank_route_r040.png``.

Sign-off of the bank
~~~~~~~~~~~~~~~~~~~~

``make bank-signoff BANK_CPUS=4-11`` (8 min 30 s), then ``signoff run signoff/hcs_bank.toml
--record`` into ``runs/signoff.csv``:

=====================================  ============================================
Check                                  run r040 (run r037)
=====================================  ============================================
verdict                                SIGNOFF PASS, 28 checks pass (27 with --record)
setup at SS                            +30.5 ps, ``rq_index[11]`` to ``g_port[1]``'s
                                       ``head_egress_match`` (+31.6 ps)
hold at FF                             +5.7 ps (+5.3 ps)
port-register skew at SS               44.6 ps against 47.05 (40.8 ps)
clock slew                             47.8 ps against 60 (48.3 ps)
IR drop                                0.381% (0.381%)
cell area                              3,120.8 um2 (3,109.2 um2)
power                                  49.17 mW (49.14 mW)
=====================================  ============================================

The bank's abstract moved with the ECO: its occupied box, which the abstract gives every layer as
one obstruction, grew from x 0.469 to 95.603 um and y 0 to 63.239 um to x 0.277 to 95.681 um and
y 0 to 63.464 um. The top below was placed and routed on the abstract written before the rounds
(its database keeps that copy), so top wires may run in the 0.19 um at the bank's west edge and
the 0.23 um at its north edge that the bank now uses; that has not been checked, and only the
top's drc and lvs on the merged GDS will show it.

``make scan-shift-bank`` on the signed-off bank's final netlist (with the ECO's clones): 8 chains
of 474 to 475 flops, 3,799 in all, each shifted through every flop (PASS, 33 s).

``make all`` now runs the bank's rounds through ``make bank-eco-rounds``: rounds until
``scripts/timing_met.py`` reads setup at SS and hold at FF met in the final report, at most six.
That script was run on the third round's report (met, status 0), on a copy with the setup figure
made negative (not met, status 1), on a copy cut after its first line and on a missing file
(status 2 both, which stops the recipe). A clean rebuild of the bank with the rounds run that way
(``build/hcs_bank_r040c``, 8 threads) was started beside the top's detailed route: placed (setup
+35.6 ps at SS, hold -10.3 ps at FF before the tree), its tree repaired to +15.5 ps and +9.6 ps,
then killed in its detailed route at 04:22 by the memory guard (2,395 MB free beside the top's
route). So whether a clean rebuild reaches SIGNOFF PASS with the script as it stands is still not
known.

The top's global route
----------------------

Three resistance-aware global routes from run r039's ``4_cts.odb`` (``make top-grt`` with the
critical-net share set on the command line, 2 threads each, side by side):

=====================================  =========  ==========  ==========  ==========
Global route                           plain      share 3     share 5     share 10
                                                                          (run r039)
=====================================  =========  ==========  ==========  ==========
vias                                   1,194,869  1,292,069   1,294,245   1,295,281
vias at pin nodes                      769,053    825,867     825,713     826,597
M5 / M6 / M7 demand (thousand)         858 / 609  763 / 651   759 / 659   767 / 654
                                       / 233      / 262       / 275       / 267
time                                   11 min     22 min      22 min      24 min
=====================================  =========  ==========  ==========  ==========

The share of critical nets does not govern what the option changes: at 3% as at 10%, about
57,000 more vias stand at pin nodes and M5's demand moves to M6 and M7. The detailed route's
early violations of run r039 (end-of-line keep-outs on M2 and M4, shorts on M2, M4 and M6, cut
spacing on V3 and V4) fit those stacks from the pins up. The option is therefore off at the top
again (``flow/hcs_top/config.mk``).

A probe then routed only the nets on the paths within 50 ps at SS on the plain route (2,199
endpoints; 3,226 nets spanning 20 um or more, 13,231 shorter left out) again, resistance-aware,
in an incremental route: each net's pin taken off and put back between ``global_route
-start_incremental`` and ``-end_incremental -resistance_aware``. The route read -132.0 ps and TNS
-31.74 ns before and after, to the tenth of a picosecond: the incremental route did not route
those nets again. The probe's script was not committed.

``make top-grt`` (plain, 4 threads) then gave the same route as run r039's plain one (1,194,869
vias, 2,656,447 um, no overflow; -132.0 ps at SS, TNS -31.7 ns, hold -37.4 ps at FF with its own
parasitics) in 10 min 48 s, in ``build/hcs_top_r040``.

The top's detailed route
------------------------

``make top-route TOP_WORK=build/hcs_top_r040 TOP_CPUS=0-3,12-14 TOP_THREADS=7``, beside the bank's
third round, sign-off and clean rebuild on the other eight cores:

=====================================  ============================================
Iteration                              run r040 (run r038; run r039, resistance-aware)
=====================================  ============================================
0 (37 min, peak 34.2 GB)               73,610 violations (72,145; 94,272)
1 (45 min, peak 35.1 GB)               23,124 (23,236; 52,053)
2                                      22,458 (22,224; 58,324)
3 to 9                                 1,808, 240, 72, 35, 22, 22, 0
whole detailed route                   2 h 39 min, peak 35.6 GB (run r038: 2 h 29 min,
                                       36.1 GB)
=====================================  ============================================

The plain guides routed as run r038's did, to 0 violations after ten iterations.

The routed top
--------------

``make top-final`` (7 threads, 13 min), on the signed-off bank's views (the database keeps the
abstract it was placed with): the flow's own final report, extracted, reads setup -265.2 ps at SS
(TNS -185.8 ns) and hold -44.7 ps at FF (-43.7 ps at SS); setup at FF +21.4 ps. The picture is
``runs/images/top_route_r040.png`` (``make top-image TOP_IMAGE_STAGE=6_final``).

``signoff run signoff/hcs_top.toml --only routing,timing --out build/signoff_top_r040`` with
``build/hcs_top`` linked to this run's folder:

=====================================  ============================================
Check                                  run r040 (run r038)
=====================================  ============================================
routing, parasitics, corners           pass (pass)
setup at SS                            -265.2 ps at 2,521 of 56,990 endpoints, -181.3 ns in all
                                       (-262.4 ps at 2,178, -122.8 ns)
setup at TT                            -28.6 ps at 15 endpoints (-25.6 ps at 3)
output setup at SS                     -151.9 ps at 114 of 1,013, port 6's ``rsp_tag[6]``
                                       (-109.9 ps at 95)
hold at FF                             -44.7 ps at 590 endpoints, -5.76 ns (-69.6 ps at 292)
hold at SS                             -30.2 ps at 95 (-42.0 ps at 34)
slew                                   1,602 pins over at SS (worst 763.7 ps against 320), 798 at
                                       TT, 729 at FF (988, 402, 399)
capacitance                            1 pin over (97.9 fF against 92.16) (2)
clock slew at TT                       231.7 ps against 60 at 128 of 24,168 clock pins, worst at
                                       a response load buffer's register (341.7 ps at 280)
port-register skew                     71.5 ps at SS against 47.05, 126 of 3,890 over; 56.6 ps
                                       at TT, 47.9 ps at FF (122.2 ps, 901 over)
sdc, constrained, exceptions           pass (pass)
=====================================  ============================================

The command's verdict: SIGNOFF PARTIAL (6 checks pass; slack, clocks and electrical open; the
rest not run), in 51 min 28 s.

The worst setup path (in the flow's final report) runs from
``u_core_ports.g_front[2].u_front.rq_data[34]`` (clocked at 649.4 ps) through an INVx4 and four placement repeaters (BUFx6f, BUFx3, BUFx3, BUFx2, driving
36.2, 48.3, 63.0 and 29.8 fF; the BUFx3 and BUFx2 stages take 125.1, 176.7 and 286.2 ps) to
``u_bank7/rq_data[162]``, whose clock the view reaches at 320.5 ps. The worst hold paths are
scan shifts inside the egress staging. The slow corner gained 343 failing endpoints on run
r038's route, from a tree whose repair ended at -10.1 ps (run r038's: +9.8 ps).

The ECO on the routed top
-------------------------

``make top-eco TOP_WORK=build/hcs_top_r040e`` (a copy of the finished route, 7 threads), its first
run at the top, beside the sign-off above. Its log up to its repair:

=====================================  ============================================
ECO (setup at SS / hold at FF)         first round at the top
=====================================  ============================================
before (extracted)                     -265.2 ps (TNS -185.0 ns) / -44.7 ps
clock edits                            53 clock drivers cloned for sinks over 65 ps at SS
                                       (worst 245.9 ps, a response load buffer's register)
nets split                             3,012 by their loads' slew or load count; 3,097 clones
estimated, after the edits             -232.1 ps (TNS -71.3 ns) / -69.4 ps (TNS -30.6 ns)
=====================================  ============================================

Its repair was still running when this record was committed.
