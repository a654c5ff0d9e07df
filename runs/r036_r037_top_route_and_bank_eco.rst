Runs r036 and r037: the top's detailed route with the halo, and the bank's ECO with the extraction read again
=============================================================================================================

Run r037: the bank's fourth to sixth ECO rounds
-----------------------------------------------

Run r034's third round left the bank at -26.7 ps at SS (SIGNOFF OPEN), after its ECO had read
+40.1 ps against a 40 ps margin. Each round below is ``make bank-eco BANK_CPUS=0-5 BANK_THREADS=6``
on the database that the round before it left; the figures after each route are the flow's own
final report (``6_final_timing.rpt``, extracted, SS setup and FF hold).

Fourth round: the extraction read again after each repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe first (``replace_cell`` on ``place2883`` and back, in the estimate-under-extraction state
of the ECO) changed setup from -26.7 to -17.3 ps and back to -26.7 ps: the command keeps the
extracted wire. The ECO's ``read_unchanged_spef`` now writes a copy of the last extraction that
holds only the nets whose pins (cell and pin names) the repair left as they were, and reads it at
both corners after each pass of repair; on the unchanged database it matched all 21,622 extracted
nets. Each pass is ``repair_design``, setup repair and hold repair; the round made two.

=====================================  ============================================
ECO log (setup at SS, hold at FF)      fourth round
=====================================  ============================================
before (extracted)                     -26.7 ps / +0.7 ps
first pass                             +40.1 ps (1 buffer for slew; 45 cells resized, 32 to
                                       another Vt; 2 buffers; pins swapped on 3; 4 hold buffers)
extraction read again                  +8.4 ps (21,608 nets; 22 changed or new, estimated)
second pass                            +40.1 ps (23 resized, 6 buffers)
extraction read again                  +10.0 ps / +0.7 ps (33 nets estimated)
legalization                           20,411 cells locked; 32.6 um moved in all
nets rerouted                          183
detailed route                         26 min (peak 10.0 GB), 0 violations
final report, extracted                -31.4 ps (TNS -2.09 ns) / +0.4 ps
=====================================  ============================================

Read again, the extraction took 30 to 32 ps from each pass's result: the repair's own view was the
estimate of every net that it had touched. The final report's worst path is the one of run r034's
third round, ``g_port[0].u_queue.head_egress_match`` through ``place2884`` (BUFx3, 19 loads) and
``place2883`` (now BUFx10, 49 loads, 51.8 fF) and an AO222x2 to ``u_lane3.u_mem/wdata_in[11]``.

Probes on the fourth round's final database (scripts not committed; 2 threads):

- Estimate alone (``estimate_parasitics -placement``): setup +11.9 ps against -31.4 ps extracted.
  On the worst path the wire from ``place2884`` to ``place2883`` (40 um, from (77.8, 23.5) to
  (38.7, 20.3) um) was estimated at 36.2 ps and extracted at 61.8 ps (slew at the far end 132.0
  against 201.4 ps), the wire from ``place2883`` to the AO222x2 at 30.0 against 62.9 ps; the path
  read +85.7 ps estimated.
- Wire capacitance of every net, estimate against extraction (slow corner): 1.15 times on nets
  estimated under 2 fF (17,775 nets), 1.22 on 2 to 5 fF, 1.33 on 5 to 10 fF, 1.45 on 10 to 20 fF;
  1.32 over all nets of 2 fF and more.
- The estimate with the platform's signal resistance and capacitance scaled (``set_wire_rc
  -signal``): times 1.5 and 1.3, setup -49.6 ps (TNS -5.97 ns) and the worst path -36.6 ps; times
  2.0 and 1.3, -118.9 and -97.6 ps; times 2.5 and 1.3, -194.2 and -161.8 ps.

The ECO now estimates with 1.5 times the resistance and 1.3 times the capacitance
(``ECO_WIRE_R_SCALE`` and ``ECO_WIRE_C_SCALE`` in the bank's configuration), which reads the worst
path 5 ps slower than the extraction and the whole bank 18 ps slower, and repairs against a 25 ps
margin in three passes.

Fifth round: the estimate scaled
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============================================
ECO log (setup at SS, hold at FF)      fifth round
=====================================  ============================================
before (extracted)                     -31.4 ps / +0.4 ps
first pass                             +28.2 ps / +5.1 ps (8 buffers in 11 nets for slew; 99
                                       cells resized, 94 to another Vt; pins swapped on 9;
                                       2 hold buffers)
extraction read again                  +28.9 ps / +2.9 ps (34 nets estimated)
second and third passes                +28.9 ps / +2.2 ps (3 hold buffers)
legalization                           20,385 cells locked; 33.9 um moved in all, at most 9.2 um
nets rerouted                          240
detailed route                         34 min (peak 10.3 GB), 0 violations after 7 iterations
final report, extracted                -11.5 ps (TNS -19.5 ps, 2 endpoints) / +4.9 ps
=====================================  ============================================

With the scaled estimate the extraction read after each pass no longer moves setup (+28.2 to
+28.9 ps), so the repair's view and the extraction agree on the nets that kept their pins. The
route still took 40 ps: the worst path now starts at ``g_port[2].u_queue.head_is_read`` (SDFHx1,
9.0 fF, 103.7 ps of slew) and runs through ``place2859`` and ``wire6795`` (BUFx24, 55 loads,
50.9 fF) and an AO222x2 (131.7 ps with its input wire) to ``u_lane3.u_mem/wdata_in[6]``, -11.5 ps;
the second endpoint is on the same path to lane 2. Where the 40 ps went between the ECO's view and
the route was not probed in this run.

Sixth round
~~~~~~~~~~~

Against a 40 ps margin again, the first try stopped 331 iterations into setup repair with
RSZ-0074 (``Failed to build tree from global routes for pin 'place3168/Y' and net 'net3167' ...
found route to 1 pins, expected 4``): rebuffering reads the incremental global route, which for
that net reached one of its four pins. The error comes while the buffer tree is built, before any
edit. The ECO now catches it and repairs setup again without buffering; the second try did so,
reached +29.8 ps, then stopped on RSZ-0074 in the second pass's ``repair_design`` (net ``_03892_``).
The ECO now runs ``repair_design`` in the first pass only and sizes and swaps cells only in the
second pass's setup repair. The third try stopped on the same net in the first pass's setup repair
(RSZ-0074, as the repair is deterministic at a fixed thread count), went on without buffering (8
cells resized, 6 to another Vt; 2 hold buffers), resized 3 more cells in the second pass, and read
+29.8 ps / +4.0 ps after the second pass's extraction; legalization moved cells by 18.1 um in all,
and 69 nets were to be routed again. It was killed in its detailed route by the project's memory
watch, in the same minute as the kernel killed the top's route (run r036 below).

Probes on the fifth round's final database (1 thread, scripts not committed except as noted):

- The worst path against the same endpoint of the fourth round's database: the fourth round had it
  through ``wire6795`` to ``_17522_/C2`` (48.2 ps of wire, 147.1 ps of slew at the pin; -4.3 ps),
  the fifth through ``_17522_/C1`` (52.4 and 159.6 ps; -11.5 ps) after the round swapped that
  gate's pins, with the path now starting at ``g_port[2].u_queue.head_is_read`` (SDFHx1, 93.6 ps).
- The setup repair sizes the 55-load ``wire6795`` and its like but has not split their loads. A
  probe gave every buffer that drives 32 loads or more on the 300 worst paths within 40 ps (ten
  nets, 41 to 72 loads) clones, fed from the buffer's input, for groups of at most 24 loads taken
  in order of x and placed at each group's centre (17 clones). With the changed nets estimated at
  the scaled values and the rest extracted, setup read +27.2 ps against -11.5 ps, hold -2.9 ps
  (-10.7 ps in all) against +4.9 ps. The ECO now makes that split after its clock edits; run on the
  fifth round's database up to the estimate (the script's first part, in a scratch session), it
  split the same ten nets and read the same +27.2 ps / -2.9 ps.
- The ECO now reads only the unchanged nets' extraction over its first estimate too: read whole,
  the extraction gives a split net its old wire to every load, and the same first part read +6.2 ps.

Sixth round, fourth try: the long repeater nets split
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run again on the fifth round's database (``5_route.odb`` unchanged, as the killed try had not
written it) with the load split, once the top's route was in its last iterations:

=====================================  ============================================
ECO log (setup at SS, hold at FF)      sixth round, fourth try
=====================================  ============================================
before (extracted)                     -11.5 ps / +4.9 ps
load split                             10 repeater nets (41 to 72 loads), 17 clones
first pass                             21 cells resized (13 to another Vt), 4 hold buffers
extraction read again                  +29.8 ps / -1.4 ps (57 nets estimated)
second pass                            1 cell resized; +29.8 ps / -1.4 ps after the extraction
legalization                           20,479 cells locked; 58.5 um moved in all
nets rerouted                          87
detailed route                         34 min (peak 10.9 GB), 0 violations after 8 iterations
final report, extracted                **+23.1 ps** (no failing endpoint) / **+4.8 ps**
=====================================  ============================================

For the first time since the bank went to 0.65 target density, the flow's own final report meets
setup and hold at both corners (slow hold +11.9 ps, fast setup +136.1 ps). The ECO's view and the
route now differ by 6.7 ps. No RSZ-0074 came in this try.

Sign-off of the bank after the sixth round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make bank-gds bank-views`` and ``make bank-signoff`` (CPUs 0-13). The summary line:

::

  SIGNOFF FAIL hcs_bank (not signed off): 26 passed; failed: slack; open: record

The one failing item of slack was ``pending/*``: "nothing fails under the pending row
hcs_bank:slack: remove the row". Slack passes at every corner in both modes: setup +31.6 ps at SS
(``er_index[0]`` to ``g_port[1].u_queue.head_egress_match``), hold +5.3 ps at FF (a scan input in
port 7's queue) and +25.2 ps at SS; clocks pass (port skew 40.8 ps at SS against 47.05, clock slew
48.3 ps at TT), electrical (worst slew 290.6 ps at SS against 320), drc and lvs (clean), ir
(0.381% on VSS, 0.339% on VDD). The rows hcs_bank:slack and hcs_bank:record were removed from
``signoff/pending``, and ``signoff run signoff/hcs_bank.toml --record --out
build/signoff_bank_record`` gave:

::

  SIGNOFF PASS hcs_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

It wrote the bank's new figures into ``runs/signoff.csv``: cell area 3,109.2 um2 (was the 0.57
bank's 2,984.2), core 5,784.2 um2 (6,190.1), die 6,124.8 um2 (6,540), setup +31.6 ps (+10.6),
hold +5.3 ps (+7.2).

Run r036: the top's detailed route with the halo
------------------------------------------------

``make top-route TOP_WORK=build/hcs_top_r036 TOP_VIEWS=build/hcs_bank/views_pre TOP_CPUS=8-14
TOP_THREADS=7`` from run r036's global route (commit ac9d7d7's flow). The first try, started at the
end of the session before, ended with that session in its first iteration.

The second try ran beside the bank's ECO rounds (six threads, about 10 GB at their peak):

==========  ==========  ===========  ===========
Iteration   Violations  Time         r035
==========  ==========  ===========  ===========
0           72,058      34 min       75,572
1           24,063      43 min       24,893
2           22,224      35 min       23,818
3           1,543       19 min       2,083
4           319         4 min        845
5           94          1 min        631
==========  ==========  ===========  ===========

The router's report after iteration 5 (``5_route_drc.rpt-5.rpt``) holds 94 markers, none on the
banks' pin edges (y = 65 and 151 um, where all of run r035's were): all lie in the spine, 71 of
them between y = 110 and 120 um and 69 between x = 325 and 350 um; 49 on M2, 17 on M3; 39
end-of-line keep-outs, 23 shorts, 18 spacing. In the first minute of iteration 6 the kernel's
out-of-memory killer ended the router at 39.0 GB (its own log had shown a peak of 35.1 GB through
iteration 5), after 2 hours 17 minutes, and the project's memory watch killed the bank's ECO. The
router writes nothing before its end, so the try left no database. The top's route now runs alone.

The third try ran alone from 08:01 (the memory watch logged at least 7.1 GB free throughout) and
repeated the second's counts exactly up to iteration 5, as the router is deterministic at a fixed
thread count. It then converged: 80, 67, 62, 56, 26, 19, 14, 14 after iterations 6 to 13, one
violation from iteration 14 to 20, and **0 after iteration 21**, in 2 hours 44 minutes (peak
39.8 GB), with 2,428,577 um of wire and 1,718,178 vias. The top is routed clean by the router's
count for the first time. ``make top-final`` took 7 minutes.

The flow's final report for the top skips timing, so the bank's final timing hook
(``flow/hcs_bank/final_report.tcl``, SPEF per corner) was run on the top's ``6_final.odb`` in a
session of its own (with the bank views of run r034's third round):

=====================================  ============================================
Routed top, extracted                  r036
=====================================  ============================================
setup at SS                            -515.7 ps, TNS -601.5 ns
hold at FF                             -62.1 ps, TNS -7.57 ns
hold at SS / setup at FF               -40.6 ps / -107.9 ps
slew over the limit at SS              2,249 pins (worst 883.2 ps at a cloned clock gate's
                                       enable in port 6's front, against 320)
capacitance over the limit             8 pins (worst 60.7 fF against 46.08)
=====================================  ============================================

The worst path runs from port 0's front (``rq_data[24]``, clocked at 701.9 ps) through
three repeaters to four banks' ``rq_data[24]``: its last repeater (BUFx6f) drives 115.0 fF, and
the wire's far end sees 1,330 ps of slew and 445 ps of wire delay, against the bank's clock pin at
308.8 ps. No repair has run on the top since the tree's hold repair; slew, capacitance and setup
repair on the routed top (``make top-eco``) and a clock tree with a shared trunk are the next
steps. The picture is ``runs/images/top_route_r036.png`` (475.0 x 216.0 um, supply straps and
fill hidden).

The top's setup after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two probes on run r036's tree database (``4_cts.odb`` with the placement estimate, 1 thread,
scripts not committed) read why setup is -212.5 ps (TNS -105.4 ns) there. Of the 40 worst
endpoints, 35 are the response crossbar's buffers' ``port_free`` flags and 5 the packer's byte
gate enables. The worst path launches from ``u_resp_xbar.g_bank[0].u_ack_buffer.g_entry[2].
stored_port[0]`` with a clock arrival of 761.3 ps and is captured at bank 6's load buffer at
558.8 ps, with no common clock path to recover (CRPR 0.0 ps): 202.5 ps of the path's clock skew,
against 900 ps of data (the launching SDFHx1 drives 18.3 fF at 231.9 ps of slew, 157.8 ps, and
no setup repair has run after the tree). Of the top's 24,168 registers, those on ``clk`` are
clocked at 556.2 to 768.6 ps at SS (late arrivals; 65.9% of all registers at 650 to 700 ps), and
69 on ``pclk`` at about 131 ps: the tree places its whole delay of about 660 ps, which matches the banks'
own insertion delay, in separate branches, so the 5% on-chip variation derates apply to nearly all
of it on both sides of a path. Setup repair alone cannot recover that much; the tree needs its
common delay in a shared trunk ahead of the branches, so that reconvergence pessimism removal
takes it back, or the balance target lowered.

Sign-off of the routed top, routing and timing only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``build/hcs_top`` pointing at run r036's folder, the bank's views of the sixth round and its
passing report, ``signoff run signoff/hcs_top.toml --only routing,timing --out
build/signoff_top_r036`` (CPUs 0-13). Routing passes all its items (the one failing item was
``pending/*``, "nothing fails under the pending row hcs_top:routing: remove the row", and the row
is removed); parasitics and corners pass. Slack and electrical stay open in ``signoff/pending``:

=====================================  ============================================
Sign-off, routed top r036              figure
=====================================  ============================================
setup at SS (func)                     -517.8 ps at 4,868 of 56,986 endpoints, -594.2 ns in all
output setup at SS                     -116.4 ps (port 6's response data), 181 endpoints
setup at TT / FF                       -252.6 ps (320 endpoints) / -109.6 ps (3)
hold at FF / TT / SS                   -62.1 ps (579) / -51.5 ps (187) / -40.6 ps (59)
slew over the limit                    2,241 pins at SS, 1,020 at TT, 902 at FF (worst 883.1 ps)
capacitance over the limit             7 to 8 pins (worst 60.7 fF against 46.08)
clock slew at TT                       197.1 ps at 490 of 24,168 clock pins (limit 60)
port-register skew                     86.6 ps at SS (1,286 of 3,897 over 47.05), 66.8 ps at FF
=====================================  ============================================

The summary line: ``SIGNOFF FAIL hcs_top (not signed off): 5 passed; failed: routing; open: slack,
clocks, electrical`` (sdc, constrained, exceptions, parasitics and corners pass; routing failed only
on its pending row, now removed). The run took 35 minutes.
