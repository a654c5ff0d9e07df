Runs
====

========= ============================== =========== ============ ========== ========= ========== ======= ===========
Run       Level and stage reached        Commit      Setup WNS    Setup TNS  Hold WNS  Overflow   DRC     Cell area
========= ============================== =========== ============ ========== ========= ========== ======= ===========
r001      bank, synthesis (depth 1-3)    43d3596     not timed    not timed  not timed not run    not run 2,658-3,521
r002      bank, detailed placement       7165eac     +38.4 ps     0          -13.6 ps  not run    not run 2,521 um2
r003      top, detailed placement        7ac86b0     -218.8 ps    -87.3 ns   +0.8 ps   490,547    not run 14,617 um2
r004      bank, routed, whole sign-off   f79ed97     -48.0 ps     -0.908 ns  -8.7 ps   0          0       3,000 um2
r005      top, global route (F3)         8243ee1+    -111.1 ps    -4.2 ns    +0.6 ps   421,403    not run not measured
r006      bank, routed, whole sign-off   1476f59     -8.5 ps      -22.6 ps   +1.2 ps   0          0       3,049 um2
r007      bank, routed                   2aff33f     -52.1 ps     -567.5 ps  +6.6 ps   0          0       2,984 um2
r007      bank, ECO, SIGNOFF PASS        18d6ae0     +10.6 ps     0          +7.2 ps   0          0       2,984 um2
r008a     top, global-route probe        102e14d+    -47.6 ps     -6.3 ns    +0.6 ps   454,315    not run not measured
r008b     top, probe, 80 um spine        02052ef     -121.7 ps    -40.3 ns   +0.9 ps   110,996    not run not measured
r009      top, clock tree (stopped)      f05a6cf     -98.2 ps     -30.2 ns   -12.6 ps  not run    not run not measured
r010      top, probe, pins spread        f05a6cf+    -141.0 ps    -34.6 ns   -6.0 ps   107,130    not run not measured
r012      top, clock tree (stopped)      9f83351     -79.9 ps     -25.1 ns   -8.6 ps   not run    not run not measured
r013      top, clock tree (stopped)      18d6ae0     -314.6 ps    -156.0 ns  not run   not run    not run not measured
r014      top, clock tree (repairing)    d4a04a8     -79.9 ps     -12.7 ns   -12.1 ps  not run    not run not measured
r015      top, clock tree (stopped)      2eeb96d+    -90.9 ps     -12.5 ns   -11.2 ps  not run    not run not measured
r016      top, global-route probe        2eeb96d+    -251.3 ps    -56.9 ns   -9.3 ps   52,040*    not run not measured
r017      top, clock tree studies        d4a04a8     -253.3 ps    -148.1 ns  -92.2 ps  not run    not run not measured
r018      top, placement (lost)          3f15229     lost         lost       lost      not run    not run not measured
r019      top, placement (lost)          3f15229     lost         lost       lost      not run    not run not measured
r020      bank rebuilt, top clock tree   ddadd9f     -56.0 ps     -0.32 ns   +0.7 ps   27,042*    not run not measured
r021      top, global route              ddadd9f+    -48.3 ps     -0.17 ns   +0.7 ps   21,394*    not run 15,212 um2
r022      top, clock tree (stopped)      4fc3ce3     -79.7 ps     -11.5 ns   not run   3,546*     not run 15,488 um2
r022d     top, global route (stopped)    0225d8b+    -178.8 ps    not run    not run   18,142*    not run not measured
r023      top, detailed placement        9b4146d     -169.5 ps    -3.68 ns   -11.2 ps  not run    not run 15,472 um2
r023t     top, clock tree (no repair)    9b4146d     -267.7 ps    not run    not run   not run    not run not measured
r024      top, detailed placement        0f55c89     -194.3 ps    -8.55 ns   -11.7 ps  not run    not run 15,533 um2
r024t     top, clock tree (no repair)    0f55c89     -240.7 ps    not run    not run   not run    not run not measured
r025      top, global route (stopped)    0f55c89+    -240.7 ps    not run    not run   not run    not run not measured
r026      top, global route (stopped)    5bb284d     -124.5 ps    -41.7 ns   -65.0 ps  936*       not run 15,567 um2
r026d     top, routed, whole sign-off    8c5c044     -556.0 ps    -836.2 ns  -116.3 ps 879        169,619 17,243 um2
r027      top, detailed placement        5bb284d+    -440.9 ps    -88.0 ns   -6.3 ps   75,826*    not run not measured
r028      bank (0.65), routed            18a5c3d+    -139.2 ps    -579.5 ps  -5.8 ps   0          0       not measured
r028      bank (0.65), ECO               53874cd     -26.4 ps     -26.4 ps   -1.7 ps   0          0       not measured
r028      bank (0.65), second ECO        6477b52     -96.5 ps     -96.5 ps   +5.0 ps   0          0       not measured
r029      top, clock tree                20f7b49+    -165.3 ps    -71.5 ns   -27.9 ps  not run    not run not measured
r029b     top, detailed route (1 iter.)  53874cd+    not timed    not timed  not timed 0          77,928  not measured
r031      bank (0.65), first ECO         c0b0fd0     -115.0 ps    -115.0 ps  -7.9 ps   0          0       3,067.6 um2
r031      bank (0.65), second ECO        c0b0fd0     -8.2 ps      -8.2 ps    +4.1 ps   0          0       3,075 um2
r030      top, global route              c0b0fd0     -171.5 ps    -75.7 ns   -56.0 ps  0          not run not measured
r033      bank (0.65), routed            9fc6039     -139.2 ps    -579.5 ps  -5.8 ps   0          0       not measured
r033      bank (0.65), second ECO        9fc6039+    -156.5 ps    -875.4 ps  +5.3 ps   0          0       3,087.3 um2
r033      bank (0.65), third ECO         9fc6039+    -53.3 ps     -5.005 ns  +5.1 ps   0          0       3,087.9 um2
r032      top, detailed route (2 iter.)  9fc6039     -204.5 ps    -77.0 ns   +8.0 ps   0          24,893  not measured
r034      bank (0.65), first ECO         801710f     -49.7 ps     -1.39 ns   -18.0 ps  0          0       not measured
r034      bank (0.65), second ECO        ac9d7d7+    -28.0 ps     -0.66 ns   +4.9 ps   0          0       not measured
r034      bank (0.65), third ECO         ac9d7d7     -26.7 ps     -0.648 ns  +4.8 ps   0          0       3,099.2 um2
r035      top, detailed route (30 iter.) 9fc6039     -204.5 ps    -77.0 ns   +8.0 ps   0          515     not measured
r036      top, global route              ac9d7d7     -212.5 ps    -105.9 ns  +2.2 ps   0          not run not measured
r037      bank (0.65), fourth ECO        aad4955+    -31.4 ps     -2.09 ns   +0.4 ps   0          0       not measured
r037      bank (0.65), fifth ECO         aad4955+    -11.5 ps     -19.5 ps   +4.9 ps   0          0       not measured
r037      bank (0.65), sixth ECO         8ebbb89     +23.1 ps     0          +4.8 ps   0          0       not measured
r037      bank (0.65), sign-off          8ebbb89     +31.6 ps     0          +5.3 ps   0          0       3,109.2 um2
r036      top, routed                    ac9d7d7     -515.7 ps    -601.5 ns  -62.1 ps  0          0       not measured
r038      top, placement (final views)   99f6efc     -37.2 ps     -1.41 ns   +0.8 ps   not run    not run not measured
r038      top, clock tree, repaired      99f6efc     +9.8 ps      0          +11.6 ps  not run    not run not measured
r038      top, global route              99f6efc     -124.3 ps    -41.1 ns   -63.9 ps  0          not run not measured
r038      top, global route, repaired    99f6efc+    -130.0 ps    -7.26 ns   -56.1 ps  0 (warn.)  not run not measured
r038      top, routed (sign-off timing)  d5728ee     -262.4 ps    -122.8 ns  -69.6 ps  0 (warn.)  0       not measured
r039      bank rebuilt, routed           38069a1     -139.2 ps    -579.5 ps  -5.8 ps   0          0       not measured
r039      bank rebuilt, first ECO        38069a1     -71.5 ps     -14.15 ns  -5.0 ps   0          0       not measured
r039      top, detailed placement        38069a1     -34.6 ps     -1.06 ns   +1.3 ps   not run    not run not measured
r039      top, clock tree, repaired      38069a1     -10.1 ps     -0.13 ns   +10.6 ps  not run    not run not measured
r039      top, global route              38069a1     -132.0 ps    -31.7 ns   -37.4 ps  0          not run not measured
r039ra    top, global route (res.-aware) 38069a1+    -22.5 ps     -0.74 ns   -6.5 ps   0          not run not measured
r039ra    top, detailed route (stopped)  a5f2634     not timed    not timed  not timed 0          58,324  not measured
r040      bank, second ECO round         53c00ba     -80.7 ps     -137.6 ps  +3.8 ps   0          0       not measured
r040      bank, third ECO round          95a3e67     +7.9 ps      0          +4.0 ps   0          0       not measured
r040      bank, sign-off (SIGNOFF PASS)  95a3e67     +30.5 ps     0          +5.7 ps   0          0       3,121 um2
r040      top, global route              95a3e67     -132.0 ps    -31.7 ns   -37.4 ps  0          not run not measured
r040      top, routed (sign-off timing)  95a3e67     -265.2 ps    -181.3 ns  -44.7 ps  0          0       not measured
r041      bank rebuilt, routed           f4f7696     -139.2 ps    -579.5 ps  -5.8 ps   0          0       not measured
r041      bank rebuilt, first ECO        f4f7696     -82.8 ps     -13.18 ns  -42.0 ps  0          0       not measured
r041      bank rebuilt, second ECO       f4f7696     +9.9 ps      0          +2.4 ps   0          0       not measured
r041      bank, sign-off (FAIL)          f4f7696     -1.1 ps      -1.1 ps    +2.4 ps   0          0       3,138 um2
r041s     top, clock tree, repaired      e2a48c7+    -164.8 ps    -155.5 ns  +11.6 ps  not run    not run not measured
r041s     top, global route              e2a48c7+    -169.1 ps    -79.5 ns   -70.4 ps  0          not run not measured
r041      top, detailed placement        e2a48c7     -65.4 ps     -0.75 ns   +1.0 ps   not run    not run not measured
r041      top, clock tree, repaired      e2a48c7     -17.8 ps     -0.05 ns   +1.9 ps   not run    not run not measured
r041      top, global route              e2a48c7     -234.4 ps    -46.9 ns   -44.0 ps  0          not run not measured
r042      bank, third ECO round          be5f9ab+    +17.4 ps     0          +4.6 ps   0          0       not measured
r042      bank, sign-off (SIGNOFF PASS)  be5f9ab+    +17.4 ps     0          +5.0 ps   0          0       3,147 um2
r042      top, routed (sign-off timing)  e2a48c7     -382.7 ps    -188.4 ns  -73.1 ps  0          0       not measured
r043a     top, clock tree, repaired      ab92edb+    -160.2 ps    -102.9 ns  -33.3 ps  not run    not run not measured
r043a     top, global route (stopped)    ab92edb+    not read     not read   not read  overflow   not run not measured
r043      top, detailed placement        ab92edb     -184.5 ps    -28.4 ns   +1.0 ps   not run    not run not measured
r043      top, clock tree, repaired      ab92edb     -82.2 ps     -24.6 ns   +13.5 ps  not run    not run not measured
r043      top, global route              ab92edb     -133.7 ps    -14.1 ns   not read  0          not run not measured
r043      top, routed (final report)     ab92edb     -341.3 ps    -206.4 ns  -168.2 ps 0          0       not measured
r044      bank rebuilt, routed           5ef3f26     -139.2 ps    -579.5 ps  -5.8 ps   0          0       not measured
r044      bank rebuilt, first ECO        5ef3f26     -50.5 ps     -6.27 ns   -25.7 ps  0          0       not measured
r044      bank rebuilt, second ECO       5ef3f26     +18.9 ps     0          +2.9 ps   0          0       not measured
r044      bank, sign-off (SIGNOFF PASS)  5ef3f26     +8.8 ps      0          +5.3 ps   0          0       3,127 um2
r044      top r043, sign-off timing      ab92edb     -341.3 ps    -202.1 ns  -169.2 ps 0          0       not measured
r045      top r043, ECO, global route    d4bb83c     -156.0 ps    -61.2 ns   -72.8 ps  479,129    stopped not measured
r045c     top r043 tree, clock M5, GRT   d4bb83c     -100.2 ps    -22.0 ns   -87.8 ps  0          not run not measured
r046      top, detailed placement        d4bb83c     -470.2 ps    -77.1 ns   -9.5 ps   not run    not run not measured
r046      top, clock tree, repaired      d4bb83c     -249.5 ps    -185.8 ns  +5.9 ps   not run    not run not measured
r046      top, global route              d4bb83c     -185.1 ps    -91.9 ns   -43.6 ps  0          not run not measured
r047      bank rebuilt, routed           6c400d5     -139.2 ps    -579.5 ps  -5.8 ps   0          0       not measured
r047      bank rebuilt, first ECO        6c400d5     -46.0 ps     -2.76 ns   -23.6 ps  0          0       not measured
r047      bank rebuilt, second ECO       6c400d5     -15.1 ps     -118.2 ps  +3.1 ps   0          0       not measured
r047      bank rebuilt, third ECO        6c400d5     -21.7 ps     -346.7 ps  +4.8 ps   0          0       not measured
r047      bank, third ECO, sign-off      6c400d5     +31.4 ps     0          +6.3 ps   0          0       3,151 um2
r047      bank rebuilt, fourth ECO       f30ff06     -44.3 ps     -1.64 ns   +5.3 ps   0          0       not measured
r047      bank, sign-off (SIGNOFF PASS)  f30ff06     +32.7 ps     0          +6.4 ps   0          0       3,174 um2
r048      bank, routed (r047's route)    6c400d5     -139.2 ps    -579.5 ps  -5.8 ps   0          0       not measured
r048      bank, first ECO, func mode     ce6ae5b     -49.1 ps     -2.80 ns   -15.2 ps  0          0       not measured
r048      bank, second ECO, func mode    ce6ae5b     +7.0 ps      0          +6.0 ps   0          0       not measured
r048      bank, sign-off (SIGNOFF PASS)  ce6ae5b     +7.0 ps      0          +6.0 ps   0          0       3,126 um2
r049      top, detailed placement        a05fbde     -238.2 ps    -37.3 ns   +2.0 ps   not run    not run not measured
r049      top, clock tree, repaired      a05fbde     -116.1 ps    -58.1 ns   +14.7 ps  not run    not run not measured
r049      top, global route              a05fbde     not read     not read   not read  0          not run not measured
========= ============================== =========== ============ ========== ========= ========== ======= ===========

Setup is at SS and hold at FF, with placement parasitics and ideal clocks until a clock tree is built (the top's
figures are after placement in every row but r013, whose are after the clock tree, during repair). Overflow is from global routing (r003, r008 and r010: probes on the placed
database). The two r007 rows are the same run before and after its timing ECO rounds; the second row's figures are the
sign-off command's, from the run that gave SIGNOFF PASS. The r016 overflow (*) is the sum over the overflowing gcells
of its congestion report after ten of thirty passes, not the router's final total. The r017 row is the tree as built,
before repair, with propagated clocks. The r018 and r019 databases were lost when the machine was replaced. The r020 and r021 overflows (*) are the
congestion reports' sums after five passes (r020: a probe on the placement; r021: global route after the tree). The r021 cell area is after placement. The r022 setup figures are after 85 minutes of unfinished setup repair in the tree stage (end-point TNS), its overflow (*) the sum after ten passes of a probe on the placement, and its cell area the placed top's. The r022d row is the same placement with the tree alone, before any repair (worst path only), and its overflow (*) the sum after fifteen of thirty passes of global route, where it was stopped; r022d ran with TOP_CTS_REPAIR = 0, as did r023t and r024t, copies of r023 and r024 (worst path only). The r025 row is the r024 tree taken to global route, stopped in the router's spacing-rule rounds. The r026 row is after the tree and hold repair, without setup repair, its overflow (*) the sum after ten of thirty passes of global route, and its cell area the placed top's; r026d is a copy of the r026 tree routed with ten passes of global route (router total) and detailed routing, whose DRC column is the router's violation count after its first (and only) iteration, and whose timing is the sign-off command's on that dirty route, extracted (TNS is the sum over failing endpoints); r027 is a placement of the same commit with the whole crossbar seeded, its overflow (*) the sum after five passes of a probe on the placement. The r028 rows are the bank built at a target density of 0.65, routed, before and after its timing ECO, with the flow's own final-report figures. The r031 rows are the bank rebuilt from a clean build folder, after each of its two ECO rounds, with the sign-off command's figures and cell areas; r030 is the top on the first-round r031 bank views, its timing after the tree and hold repair and its overflow the router's total. The r029 row is the top on the r028 bank (views written before its ECO) after the tree and hold repair, without setup repair; r029b is the r029 tree with the grid rebuilt on M3 straps, its overflow the router's total after global route and its DRC column the detailed router's count after its first iteration. The r033 rows are the bank rebuilt once more, routed (the flow's final report) and after its second and third ECO rounds (the sign-off command's figures; TNS is the sum over its failing endpoints), with the ECO's route retried in a new session; r032 is the top on the r033 bank's views written before its ECO, its timing after the tree and hold repair, its overflow the router's total and its DRC column the detailed router's count after its second iteration. The r034 rows are the bank's ECO rounds with the nets they change estimated over the extraction, restarted from the r033 route: the first two with the flow's own final report, the third with the sign-off command's figures (TNS over the failing endpoints). r035 is the r032 global route routed again, its DRC column the router's count after its 30th iteration (stopped, no database); its timing is r032's, after the tree. r036 is the top with the halo on the banks' grid, its timing after the tree and hold repair and its overflow the router's total. The r037 rows are the bank's fourth to sixth ECO rounds on run r034's database, with the flow's own final report (the fourth reads the extraction again after each repair pass, the fifth also scales the estimate, the sixth also splits long repeater nets; its sign-off row is the sign-off command's, SIGNOFF PASS). The second r036 row is the same top routed to the end (DRC column: the detailed router's count after its last iteration), its timing from the bank's final timing hook run on the top (extracted, bank views of r034's third round). The r038 rows are the top rebuilt from synthesis on the signed-off bank's views (run r037) with the banks taken off the tree builder: placed, after the tree with slew, setup and hold repair (placement estimate), at global route (the global route's parasitics), and after the repair at global route, a second global route and the banks' branch timed again in an incremental route, which warned of congestion (GRT-0115) without a report; its overflow column is the second full route's total. The last r038 row is that route detailed-routed (DRC column: the detailed router's count after its last iteration), with the sign-off command's timing (--only routing,timing; TNS over the failing endpoints). The r039 rows are both levels rebuilt from a clean checkout: the bank routed (the flow's final report, equal to r033's routed row) and after its first ECO round; the top on the routed bank's views written before any ECO round, placed, after the tree and its repair (placement estimate), and at global route as the stage stood (the global route's parasitics); r039ra is the same tree routed globally with -resistance_aware, read the same way, and its detailed route, stopped in its fourth iteration (DRC column: the router's count after its third). The r040 rows are the rebuilt bank's second and third ECO rounds (the flow's final report) and its whole sign-off (the sign-off command's figures and cell area), the top's plain global route from run r039's tree (the global route's parasitics), and that route detail-routed (DRC column: the router's count after its last iteration) with the sign-off command's timing (--only routing,timing; TNS over the failing endpoints). The r041 rows are both levels rebuilt from a clean checkout with the mended APB bridge: the bank routed and after each of its two ECO rounds (the flow's final report), and its sign-off (the sign-off command's figures, SIGNOFF FAIL, TNS over the failing endpoints); the top on the bank's views written before its rounds, placed, after the tree and its repair (placement estimate) and at global route (the global route's parasitics); r041s is the same top built with the placement estimate's signal wires scaled by 1.5 and 1.3, read on that scaled estimate up to the tree. The r042 rows are run r041's bank after a third ECO round with the clock-buffer split (the flow's final report) and its whole sign-off (the sign-off command's figures and cell area), and run r041's top global route detail-routed (DRC column: the router's count after its last iteration) with the sign-off command's timing on the r042 bank's views (--only routing,timing; TNS over the failing endpoints). The r043 rows are the top built from synthesis with the placement estimate's signal wires at 1.5 and 1.3 times the platform's values (the scaled estimate, up to the tree), its global route read with the global route's parasitics, and that route detail-routed (DRC column: the detailed router's count after its last iteration) with the flow's own final report; r043a is a second build of the same commit with the port fronts seeded at the middle of the spine, whose global route was stopped with overflow left. The r044 rows are run r043's bank rebuild taken on from its global route with the committed flow: routed and after each of its two ECO rounds (the flow's final report), and its whole sign-off (the sign-off command's figures and cell area); and run r043's routed top with the sign-off command's timing on the r042 bank's views (--only routing,timing; TNS over the failing endpoints; DRC column: the sign-off's routing check). The r045 row is a timing ECO round on run r043's routed top, with the ECO's own figures after the extraction was read again (TNS over the failing endpoints), the overflow of its incremental global route of the changed nets, and a detailed route that was stopped in its first iteration (542,830 violations at 30%); r045c is run r043's tree routed globally again with clock nets on M5 to M7, read with the global route's parasitics. The r046 rows are the top built from synthesis at commit d4bb83c: placed (placement estimate), after the tree and its repair, and at global route (the global route's parasitics). The r047 rows are the bank built from a clean checkout of commit 6c400d5: routed and after each of its first three ECO rounds (the flow's final report, in the flow's own mode), and after a fourth round with the ECO legalization of commit f30ff06, whose flow-mode setup misses are all on scan_en paths (func mode: setup +31.9 ps, hold +6.4 ps); the two sign-off rows, on the third and the fourth round's databases, are the sign-off command's (SIGNOFF PASS). The r048 rows are run r047's route given the ECO rounds of commit ce6ae5b, which stop once both sign-off modes meet: after each of its two rounds in func mode (one mode per session, the flow's extraction; the flow's own mode reads -46.0 and -15.1 ps, as in r047), and the whole sign-off of the second round's database (the sign-off command's figures and cell area, recorded in ``signoff.csv``). The r049 rows are the top built on the views of the r048 bank: placed and after the tree and its repair (placement estimate), and its global route (the router's total; the stage reports no timing); its detailed route was stopped in its second iteration. A commit with + carries the changes its record names. Cell area excludes SRAMs, taps and fill, except in r001
where it is the synthesized area with the SRAMs.
