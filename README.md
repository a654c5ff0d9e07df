# KOLINSKY-HCS packet header context store

The store keeps the packet headers of 128 run-to-completion threads for one 200G pipe of the network processor.
Headers arrive from the parser on the west edge, are edited by eight core ports on the north edge, and leave packed to
the deparser on the east edge. They are held in 1,024 segments of 32 bytes, spread over eight hardened bank
partitions (`hcs_bank`, five fakeregfile_128x64 SRAMs each) under a top level (`hcs_top`) that holds the request
distribution, the response crossbar, the ingress writer, the egress walker and packer, and the control registers.
The target is ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed top level](runs/images/top_route_r043.png)

The picture shows the routed top of run r043 (475.1 x 216.0 um, the flow's final routing picture): the two rows of
four banks, the south row mirrored, and the top's cells and wires in the 86.4 um spine between them and near the
edge pins in the side margins. The bank partition is 96.12 x 63.72 um at its 0.65 target density (its routed
picture after its ECO rounds is `runs/images/bank_route_r048.png`, run r048).

## Status

The design is **not signed off**: the bank partition is, the top level is not.

**Bank partition** (`hcs_bank`, 96.12 x 63.72 um at 0.65 target density). The bank that `make` gives from a clean
checkout gives **SIGNOFF PASS** in a whole run (run r048): routed, its ECO rounds stop after the second, once both
sign-off modes meet setup at SS and hold at FF on the flow's extraction (`make bank-mode-timing`), and the sign-off
reads setup +7.0 ps at SS, hold +6.0 ps at FF, port-register skew 34.6 ps against 47.05, clock slew 47.6 ps at TT
against 60, IR drop 0.34% on VDD and 0.38% on VSS, DRC and LVS clean, 28 checks pass
(`runs/r048_bank_clean_build_two_eco_rounds.rst`). These are the bank's figures in `runs/signoff.csv`. The same
build's third and fourth rounds' databases, from before the rounds had that judge, also give SIGNOFF PASS (setup
+31.4 and +32.7 ps; run r047). The routed top of run r043 below was built on the views of an earlier bank (run r042,
also SIGNOFF PASS, setup +17.4 ps, hold +5.0 ps).

**Top level** (`hcs_top`). Its latest routed layout is run r043's: placed and repaired on a signal wire estimate
scaled to the extraction (1.5 times the platform's resistance, 1.3 times its capacitance; commit ab92edb), routed to
0 violations, finished on the bank's views of run r042. Sign-off on it (run r044, `--only routing,timing` and
`--only drc,lvs`): routing and LVS pass (run r042's 8 shorts are gone), and the grid's M6 pads no longer break
M6.W.3. Open: setup -341.3 ps at SS at 3,009 of 56,987 endpoints, output setup -85.8 ps, hold -169.2 ps at FF at
1,162 endpoints, 385 pins over the slew limit at SS, clock slew up to 335.1 ps at TT and port-register skew of
200.9 ps at SS. DRC first failed V7.S.1-2-3 and V7.W.1 where 36 of the grid's V7 arrays lie inside others on the
south bank row's edge; the grid now removes them (`flow/hcs_top/pdn_cleanup.tcl`), and with them removed from run
r043's database (`make top-pdn-cleanup`) drc passes on the deck's 216 sampled windows of 1,078. The rtl and equiv
checks pass on it. Two causes were read on that route. The
clock gates' subtrees are routed 120 to 220 ps later than the tree stage's estimate puts them (the ungated
registers 42 ps), most of it already at global route, because their nets detour around the crowded east-west
layers at the spine's north edge; and with every register's clock taken to one arrival, the global route's failing
paths would still read -118.9 ps, in the crossbar's paths into the port output registers and the request buses into
the banks. Routed globally from the same tree with clock nets on M5 to M7, the layers whose values the tree's
estimate takes, the latest clock came 76 ps earlier and the worst setup and hold paths 33 and 43 ps better, with more
endpoints failing setup (run r045); the flow now does so (commit d4bb83c), not yet detail-routed. No ECO round has
finished on a routed top: run r045's reached its detailed route once its incremental global route was bounded (under
five minutes, against hours), but that route read 542,830 violations at 30% of its first iteration and was stopped.
IR drop with feed points written for run r043's grid reads 3.69% and 3.80% against 2.5% (run r045). A new build of
the top at commit d4bb83c (run r046, to global route) came out worse from placement on: -470.2 ps placed, -185.1 ps
at global route (TNS -91.9 ns), its worst paths from side queue 7 to port front 7, about 214 um apart on the spine in
both builds; with the grid's V7 cleanup the only change since run r043 that the placement sees, the top's placement
moves far for small causes, which was not read further. A build of the top on the views of the bank that `make` now gives (run r049, commit a05fbde) read -238.2 ps placed, worst at the scan outputs, and -116.1 ps after the tree's repair, with no global-route overflow; its detailed route was stopped in its second iteration (33,985 violations at 90%). The top's last whole `signoff` run is run r026d's (commit
8c5c044), SIGNOFF FAIL. The top is also far over its cell ceiling (79,592 cells against 48,000). The open items are
listed below, and each open sign-off check is in `signoff/pending` with its figure.

Testbench figures come from commit 65b19f1 (the testbench and coverage passed again at commit 6b2191d); layout
figures from the run named in each row (`runs/index.rst` gives each run's commit).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core accesses per cycle (workload) | at least 6.0 | 6.282 | testbench, workload |
| Ingress segments per cycle | at least 1.0 | 1.000 | testbench, workload |
| Egress segments per cycle | at least 1.0 | 1.000 | testbench, workload |
| Load latency, every port and bank | at most 6 cycles | 6 | testbench, latency |
| Load latency spread | 0 | 0 | testbench, latency |
| Walk latency | at most 5 cycles | 5 | testbench, latency |
| Line and branch coverage, top | at least 90% | 100% and 100% | signoff coverage at 65b19f1 |
| Mutants caught, top level | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | signoff mutants at 65b19f1 |
| Mutants caught, bank level | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | bank sign-off, r048 |
| Bank cells (synthesis) | at most 63,000 | 14,099 | r007, rebuilt in r020 |
| Top cells (synthesis) | at most 48,000 | 79,592 (missed) | r026 (commit 5bb284d) |
| Bank sign-off, the bank that `make` gives | SIGNOFF PASS | SIGNOFF PASS: setup +7.0 ps at SS, hold +6.0 ps at FF, port skew 34.6 ps, clock slew 47.6 ps, IR drop 0.38%, DRC and LVS clean, 28 checks pass; recorded in `runs/signoff.csv` | r048 (commit ce6ae5b on the route of r047's clean build of 6c400d5): route and two ECO rounds |
| Bank sign-off, the same build after three and four ECO rounds | SIGNOFF PASS | SIGNOFF PASS: setup +31.4 and +32.7 ps at SS, hold +6.3 and +6.4 ps at FF, 28 checks pass | r047 (before the rounds stopped on the sign-off modes) |
| Bank sign-off, the views of the routed top of r043 | SIGNOFF PASS | SIGNOFF PASS: setup +17.4 ps at SS, hold +5.0 ps at FF, port skew 35.1 ps, clock slew 47.7 ps, IR drop 0.381%, 27 checks pass | r042: run r041's bank after three ECO rounds with earlier versions of the ECO script |
| Top setup slack at SS, placed | within 5% of 941 ps | -238.2 ps, TNS -37.3 ns, on the scaled estimate, worst at scan outputs, -149.8 ps register to register (missed; run r046 at commit d4bb83c: -470.2 ps; run r043 at ab92edb: -184.5 ps) | r049 (commit a05fbde, bank of r048) |
| Top setup slack at SS, after the clock tree | at least 0 | -116.1 ps, TNS -58.1 ns, hold +14.7 ps at FF, on the scaled estimate after the tree's repair (missed; run r046: -249.5 ps; run r043: -82.2 ps) | r049 (commit a05fbde) |
| Top setup slack at SS, global route | at least 0 | -185.1 ps, TNS -91.9 ns at 1,625 endpoints, hold -43.6 ps at FF (missed; run r043: -133.7 ps at 597) | r046 (commit d4bb83c) |
| Top slack, extracted | at least 0 | setup -341.3 ps at SS (3,009 endpoints, -202.1 ns), output setup -85.8 ps, hold -169.2 ps at FF (1,162 endpoints) and -150.8 ps at SS; 385 pins over the slew limit at SS; no ECO (missed) | sign-off --only routing,timing on the routed r043 top (commit ab92edb), bank views of r042 (run r044) |
| Top clocks | clock slew at most 60 ps at TT, port-register skew at most 47.05 ps | 335.1 ps at 640 of 24,168 clock pins; 200.9 ps at SS, 462 of 3,893 port registers over (missed) | the same sign-off (run r044) |
| Top global-route overflow | 0 | 0 | r043, r046, r049 |
| Top detailed-route violations | 0 | 0; the sign-off's routing check passes | r043, sign-off --only routing,timing (run r044) |
| Top DRC and LVS | clean | clean: LVS, and DRC on the deck's 216 sampled windows of 1,078 once 36 V7 arrays inside others were removed (`make top-pdn-cleanup`) | sign-off --only drc and --only drc,lvs on the routed r043 top (run r044) |
| Top IR drop, bump-fed | at most 2.5% | 3.69% VDD, 3.80% VSS, 474.9 mW (missed) | sign-off --only ir,power on the routed r043 top, feed points for its grid (run r045) |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL | r026d at 8c5c044 |
| Flat timing across both levels | bank budgets met, setup and hold at SS and FF | func: setup -380.1 ps and hold -151.9 ps at SS, setup +25.8 ps and hold -162.1 ps at FF; shift: hold -10.6 ps at SS, -19.8 ps at FF; every bank boundary over budget in func (missed) | own script on the routed r043 top and the r042 bank (run r044) |
| Utilization, both levels | 53% of final cells | 52.7% with the routed top and bank | own script, r026d |
| Channels between banks | at most 12 um | 11.74 to 11.88 um | own script, r026d |
| SLVT share | at most 28% | 6.0% over both levels | own script, r026d and the rebuilt bank |
| Scan chains | at most 700 flops | 105 chains of 69 to 607, all shifted (top final netlist with the banks') | own scan shift simulation, r026d |
| Control outputs known after reset | all | all 23 | own four-state simulation |

## What is closed and open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`, with the review
  of a proposed staging change that was not adopted) and the integration notes (`doc/integration.rst`).
- The protocol models (`make model`), whose counterexamples run as testbench cases.
- The RTL at full size (queue depth 3) and the testbench: nine runs, all passing, with mutants above both bars and
  100% line and branch coverage. At the top every drawn mutant is caught (30 of 30); the one control mutant that
  survives, a bank read enable held on, cannot be seen at the ports and is listed with its reason.
- The core side loop (allocate and transmit grants) and the crossbar's cross-port path are registered in the RTL
  (commits a906587 and dd0ba6e); placed top WNS went from -90.9 ps (run r015) to -48.3 ps (run r021).
- The staging entries' clock-gate enables come from a write register (commit fb4b3a6; -239.6 ps in run r021, no
  longer among the worst paths after the tree in r022).
- The global route over the banks: the north and south pins stand in the side margins and channels, since the
  router gives M7 almost no capacity over a bank (commit 4fc3ce3). No wire has to cross a bank now.
- The port fronts' skid and dispatch clock gates open on registers only, with a hold path on the head (commit
  0f55c89): after the tree every front's gate meets setup by at least 129.8 ps (run r024t; -199.2 ps in run r023t).
- The spine's wires (finding R10, in part): global placement holds the crossbar's port output registers and the
  walker at the middle of the spine (commit 5bb284d), and each bank column's read data is merged beside it (commit
  65b19f1). Placed WNS went from -194.3 ps (run r024) to -30.4 ps, the busiest cut from 3,423 to 3,081 nets, and
  global route after the tree from 11,767 (run r022d) to 936 over the overflowing gcells after ten passes (run
  r026), converging.
- The bank partition at 0.65 target density as `make` builds it from a clean checkout: its route, then ECO rounds
  until both sign-off modes meet, which stop after the second (run r048), give SIGNOFF PASS in a whole run, recorded
  in `runs/signoff.csv`. Where an ECO round's new or resized cells find no site among the locked ones, the
  legalization frees the locked cells near them (run r047, which met that case in its fourth round).
- `make signoff` signs off the bank before it builds the top, so the bank's sign-off stands whatever the top's
  build gives.
- The project's own checks: four-state simulation, scan shift simulation, flat timing across the levels, clock
  arrivals across the levels, utilization, aspect ratio and channels, SLVT share (`make signoff` runs them after the
  command; each is shown to fail on a bad input by its `-bad` target).
- The top's floorplan and scan check (`make check-top-floorplan`) passes on the run r022, r023 and r024 placements.
- The top's scan shift simulation on its final netlist, with the banks' (run r026d): 105 chains of 69 to 607 flops,
  all shifted. Utilization (52.7%) and SLVT share (6.0%) measured on the routed top.
- RTL freeze at commit 65b19f1 (`runs/rtl_freeze.rst`): all standard cells and register files of both levels take
  52,353.8 um2 (the top after its tree in run r026, the routed bank of run r020), which at 53% and 2.2:1 gives a core
  of 466.2 x 211.9 um; the floorplan's 468.45 x 212.22 um stands. Later RTL changes need a reason from a report, a
  review finding or a failing test.
- CI: lint, testbench, coverage and mutants at both levels, the bank through global placement with its floorplan and
  scan checks, top synthesis, and early sign-off of both levels (a dry run on a clean clone of commit e2a48c7 passed
  9 of 9 steps).
- The top's routing (run r044, on run r043's routed top): 0 violations, the sign-off's routing check passes, LVS
  is clean (run r042's 8 shorts are gone) and drc passes on the deck's 216 sampled windows of 1,078. The grid's M6
  pads no longer break M6.W.3 (its via rows 0.088 um apart, commit ab92edb), and the 36 V7 arrays that stood inside
  others on the south bank row's edge are removed once the grid is built (`flow/hcs_top/pdn_cleanup.tcl`; on run
  r043's older grid by `make top-pdn-cleanup`).
- The routed top against the RTL and the synthesized netlist (run r044, `--only rtl,equiv` on run r043's routed
  top): both pass; six of the allocator's 81,729 compare points rest on 20,000 random cycles, not a proof, and both
  compare with scan_en at 0.
- The APB reset: the bridge closes at the edge after the synchronized pin falls (commit 6b2191d), tested by a sweep
  of one-edge resets over a transfer, which failed 8 checks on the RTL before the change.
- The timing views of both levels are written with no input driven (commit f4f7696; the bank's views of run r041 are
  the first), and `make handoff` writes each level's SDC per mode, func and shift, as the sign-off reads them. It ran on
  both levels of run r042 (the routed top before any ECO and the signed-off bank): GDS, LEF, Liberty per corner,
  netlist, SPEF and the two SDCs of each level, with clk at 941 ps and scan_en held at 0 in func, and both clocks at
  10,000 ps and scan_en at 1 in shift.

Open, each in `signoff/pending` with its figure:
- The top's timing and clocks: on run r043's routed top (sign-off `--only routing,timing` on the bank's views of
  run r042, run r044) setup reads -341.3 ps at SS at 3,009 of 56,987 endpoints, output setup -85.8 ps, hold
  -169.2 ps at FF at 1,162 endpoints and -150.8 ps at SS, 385 pins over the slew limit at SS (worst 582.5 ps against
  320), clock slew up to 335.1 ps at TT at 640 clock pins and port-register skew of 200.9 ps at SS (462 of 3,893 over).
  The worst setup and hold paths both end on port front 5's registers behind its `out_clk` gate, clocked at 762.6 ps
  at SS against a mean of 561.6 ps. No ECO round has finished on a routed top. Run r045's round on this route
  repaired to setup -156.0 ps and hold -72.8 ps by the extraction read again, and its detailed route of 17,001 nets
  from guides with an overflow of 479,129 read 542,830 violations at 30% of its first iteration, so it was stopped.
  Its repairs time the capture clocks differently from the extraction: after each hold repair they read -7.2 ps
  where the extraction read again gives -72.8 ps, after each setup repair -196.8 where it gives -156.0 ps; which nets
  the repair re-estimates was not read.
- Flat timing across both levels (own script, `make flat-timing`) on run r043's routed top and the signed-off bank of
  run r042, with the sign-off's extractions, setup and hold at SS and FF in each mode (run r044): func at SS reads
  setup -380.1 ps (port front 5 into bank 4's queue) and hold -151.9 ps; func at FF setup +25.8 ps and hold
  -162.1 ps (`cp5_req_data[7]` into port front 5); shift reads hold -10.6 ps at SS and -19.8 ps at FF. Every bank
  boundary is over its budget in func at both corners (inputs up to 892.2 ps at SS against 518), and the banks' scan
  inputs over theirs in shift; the bank alone passes at each corner and mode.
- IR drop with the bump feed points, on run r043's routed top with points written for its grid (run r045): 3.69% on
  VDD and 3.80% on VSS against 2.5% (run r026d, before the M8 and M9 straps went to 5.4 um a rail: 5.81% and 6.37%).
  The worst points are each bank's own node and the north half of the spine (up to 3.8%), where the south half reads
  0.5 to 0.8%; why was not read. The analysis draws 474.9 mW over the 0.105 mm2 die, 4.5 W/mm2; the bank alone drops
  0.38%.
- The top is over its cell ceiling: 79,592 cells at synthesis against 48,000 (run r026). Staging (40 entries of 271
  bits) and the response crossbar are about three quarters of it. A change that would keep segment data in the
  banks' SRAMs was reviewed and not adopted: it needs five fixes, three in the bank, and saves only 11,000 to
  15,000 cells.
- Ingress does not accept interleaved headers. The interface requires each header in one piece; the protocol model's
  interleaved case (`tests/cases/murphi_pool_exhaustion_interleaved.case`) stalls the RTL and is not in the cases run.
- The top's clock tree: the clock gates' subtrees are routed 120 to 220 ps later than the tree stage's estimate of
  their wires (M5 values), the ungated registers 42 ps later (run r044's probes on run r043's tree); most of it is there
  at global route already, where their nets detour around the crowded east-west layers at the spine's north edge.
  The tree is balanced on the estimate, so the routed skew stays. Clock nets on M5 to M7 (commit d4bb83c) took the
  latest clock at global route from 727.0 to 650.8 ps on the same tree (run r045); no detailed route has used them
  yet. With every register's clock taken to one arrival,
  the global route's failing paths would still read -118.9 ps, in the crossbar's paths into the port output registers
  and the request buses into the banks.
- The top's placement at the current commit (run r046) is worse than run r043's (-470.2 against -184.5 ps placed),
  though the clock layers do not reach the placer (a second build with them as before gave the same placement) and
  the grid's V7 cleanup is the only change since that it sees. In both builds side queue 7 stands about 214 um from
  port front 7 along the spine, and that path is the worst.
- `make signoff` exits non-zero, since the top's sign-off fails on the items above. On a clean clone of commit
  14ffb58 (run r048) its four-state simulation, the bank's build and ECO rounds, the bank's SIGNOFF PASS and its scan
  shift simulation ran; the top's part, about six hours here, was not read to its end.
- The bank's setup margin is thin: +7.0 ps at SS at sign-off (run r048), on a path into a register file whose
  timing view is typical only, so the sign-off marks it an estimate.
- The ECO's reread view can give a net that the round changed no wire: after it estimates every net, reading the
  extraction for the unchanged ones left a changed 33 um net of the bank's first pass with 0.00 fF of wire, where
  the repair's own view held 7.18 fF, and turned that path's hold from +7.0 to -17.5 ps (run r048's probe; the
  other 701 changed and new nets were not read one by one). The ECO's readings after each reread, and the repair
  passes that start from them, are then off. A probe that merged the estimate of the changed nets into the read
  made the first pass's hold reading agree before and after the reread (+5.1 ps both), and read hold after the
  clock edits at -4.0 ps instead of -22.1 ps; it was not routed. The top's ECO uses the same script. Not yet
  changed, since the bank that `make` gives would change with it.
- The four-state simulation runs on a synthesized netlist, because Icarus cannot elaborate the RTL.

## Using the repository

You need the machine's EDA tools (Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform), Python 3, and the `signoff` command, which is the
project's sign-off tool. `make model` also needs Debian's `rumur` package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lint, testbench, coverage and mutants at both levels, the bank through global placement with its floorplan and scan checks, top synthesis, and early sign-off of both levels |
| `make` (`make all`) | Both levels from a clean checkout to GDS (`make bank`, the bank's ECO rounds and views included, then `make top`), and the hand-off views in `build/handoff` (GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode) |
| `make signoff` | The four-state simulation; `make bank`, the command on the bank and its scan shift simulation; then `make top` and `make handoff`, the command on the top and the remaining checks. The bank's sign-off runs before the top is built, and every step after a level's build runs even when an earlier one fails |
| `make function` | Testbench runs through `signoff --only lock,design,bench` at both levels |
| `make model` | The two Murphi protocol models (outside CI) |
| `make bank-place`, `make top-place` | Each level through global placement |
| `make bank-cts bank-grt bank-route bank-final bank-eco bank-gds bank-views` | The bank's later stages, each from the database that the one before saved |
| `make bank-eco-rounds` | ECO rounds on the routed bank until both sign-off modes meet setup at SS and hold at FF on the flow's extraction (`make bank-mode-timing`), at most six |
| `make top-cts top-grt top-route top-final top-gds` | The top's later stages |
| `make top-eco` | A timing ECO round on the routed top: repair on the extraction, global route of the changed nets (`5_4_eco_grt.odb`), then their detailed route in a session of its own (`make top-eco-route`) and the final stage |
| `make top-power-sources` | The bump feed points for the drop analysis, written into the top's sign-off configuration from its final database |
| `make top-regrid REGRID_STAGE=5_1_grt` | The top's power grid rebuilt on a placed database after a grid change |
| `make top-pdn-cleanup PDN_CLEANUP_STAGE=6_final` | The grid's V7 arrays that lie inside others removed from a routed top built before that step, then `make top-gds` (on `5_route`, then `make top-final`) |
| `make fourstate`, `make scan-shift-bank`, `make phys-checks` | The project's own checks |

Run records and the table of runs are in `runs/`.
