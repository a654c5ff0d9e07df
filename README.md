# KOLINSKY-HCS packet header context store

The store keeps the packet headers of 128 run-to-completion threads for one 200G pipe of the network processor.
Headers arrive from the parser on the west edge, are edited by eight core ports on the north edge, and leave packed to
the deparser on the east edge. They are held in 1,024 segments of 32 bytes, spread over eight hardened bank
partitions (`hcs_bank`, five fakeregfile_128x64 SRAMs each) under a top level (`hcs_top`) that holds the request
distribution, the response crossbar, the ingress writer, the egress walker and packer, and the control registers.
The target is ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![Placed top level](runs/images/top_place_r026.png)

The picture shows the placed top of run r026 (470.6 x 214.4 um): the two rows of four banks, the south row
mirrored, and the top's cells in the 76.1 um spine between them and near the edge pins in the side margins. The
routed bank partition (96.12 x 68.04 um, run r007) is in `runs/images/bank_route_r007.png`.

## Status

The design is **not signed off**. The bank partition is routed to GDS with its timing ECO and signed off: rebuilt
from a clean build on this machine (run r020), its whole `signoff` run gives SIGNOFF PASS at commit 9b4146d. The top
is placed with the crossbar's port outputs and the walker seeded at the middle of the spine, and its global route
after the clock tree now converges (run r026). A copy routed with ten passes of global route (router total 879) had
169,619 violations after the first iteration of detailed routing, and its second iteration was stopped at 20%
(run r026d), so the top has no routed database, GDS or whole sign-off yet. Its setup after the tree is
unrepaired. The top is also far over its cell ceiling. Testbench figures come from commit 65b19f1; layout figures from the run named in
each row (`runs/index.rst` gives each run's commit).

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
| Mutants caught, bank level | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | bank sign-off at 9b4146d |
| Bank cells (synthesis) | at most 63,000 | 14,099 | r007, rebuilt in r020 |
| Top cells (synthesis) | at most 48,000 | 79,592 (missed) | r026 (commit 5bb284d) |
| Bank setup slack at SS, extracted | at least 0 | +7.5 ps | sign-off of the rebuilt bank (r020) at 9b4146d |
| Bank hold slack at FF, extracted | at least 0 | +7.2 ps | sign-off of the rebuilt bank (r020) at 9b4146d |
| Bank IR drop | at most 0.5% | 0.380% | sign-off of the rebuilt bank (r020) at 9b4146d |
| Bank DRC and LVS | clean | clean | sign-off of the rebuilt bank (r020) at 9b4146d |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS | rebuilt bank (r020), at 9b4146d |
| Top setup slack at SS, placed | within 5% of 941 ps | -30.4 ps, TNS -0.12 ns | r026 (commit 5bb284d) |
| Top setup slack at SS, after the clock tree | at least 0 | -124.5 ps, TNS -41.7 ns, with hold repair and no setup repair (missed) | r026 |
| Top global-route overflow | 0 | after the tree 4,069 over the overflowing gcells after 5 passes and 936 after 10, converging; stopped at the twelfth of 30 (missed) | r026 |
| Utilization, both levels | 53% of final cells | 51.0% with the placed top and the routed bank | own script, r026 |
| Channels between banks | at most 12 um | 11.74 to 11.88 um | own script, r026 |
| SLVT share | at most 28% | 6.1% | own script, r026 placement and the rebuilt bank |
| Scan chains | at most 700 flops | bank 474 to 475 (final netlist); placed top 69 to 607 | own scan shift simulation (bank), r026 stitch log (top) |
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
- The bank partition: routed, timing ECO on the routed database, GDS and its views, signed off with SIGNOFF PASS
  (again at commit 9b4146d). It rebuilds from a clean checkout with `make` (run r020) to the same figures as run
  r007.
- The project's own checks: four-state simulation, scan shift simulation, flat timing across the levels, clock
  arrivals across the levels, utilization, aspect ratio and channels, SLVT share (`make signoff` runs them after the
  command; each is shown to fail on a bad input by its `-bad` target).
- The top's floorplan and scan check (`make check-top-floorplan`) passes on the run r022, r023 and r024 placements.
- RTL freeze at commit 65b19f1 (`runs/rtl_freeze.rst`): all standard cells and register files of both levels take
  52,353.8 um2 (the top after its tree in run r026, the routed bank of run r020), which at 53% and 2.2:1 gives a core
  of 466.2 x 211.9 um; the floorplan's 468.45 x 212.22 um stands. Later RTL changes need a reason from a report, a
  review finding or a failing test.
- CI: lint, testbench and mutants at both levels, the bank through global placement with its floorplan and scan
  checks, top synthesis, and early sign-off of both levels.

Open, each in `signoff/pending` with its figure:
- The top is not routed: global route after ten passes leaves a router total of 879, and detailed routing had
  169,619 violations after its first iteration; the second was stopped at 20% with 154,447 (run r026d).
- The top's setup after the tree: -124.5 ps and TNS -41.7 ns at SS with no setup repair (run r026). The worst paths
  are the crossbar buffers' free flags (eleven levels of logic through every buffer's held offers), bank 3's request
  and ingress inputs from the west end, port 5's head skid entry and the packer's credit flag. Setup repair after the
  tree runs at about six moves a minute at this size and once made a path worse (run r026), so it is not run.
- Hold after the tree: 8,185 hold buffers leave -65.0 ps at one scan input of port 7's front (run r026).
- The top is over its cell ceiling: 79,592 cells at synthesis against 48,000 (run r026). Staging (40 entries of 271 bits) and the
  response crossbar are about three quarters of it. A change that would keep segment data in the banks' SRAMs was
  reviewed and not adopted: it needs five fixes, three in the bank, and saves only 11,000 to 15,000 cells.
- Not run: the top's detailed routing to its end, GDS and whole sign-off, flat timing with a routed top, the top's scan shift
  simulation on a final netlist, and the top's IR drop with the bump feed points (`make top-power-sources` writes
  them).
- Ingress does not accept interleaved headers. The interface requires each header in one piece; the protocol model's
  interleaved case (`tests/cases/murphi_pool_exhaustion_interleaved.case`) stalls the RTL and is not in the cases run.
- The top's clock tree balances the banks as macros and puts the top's registers at about 673 ps against the banks'
  clock pins at 311 to 353 ps (run r026); hanging the banks on the register tree afterwards failed (run r012). A
  trunk along the spine that reaches the banks early is not built yet.
- The four-state simulation runs on a synthesized netlist, because Icarus cannot elaborate the RTL.

## Using the repository

You need the machine's EDA tools (Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform), Python 3, and the `signoff` command, which is the
project's sign-off tool. `make model` also needs Debian's `rumur` package.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lint, testbench and mutants at both levels, the bank through global placement with its floorplan and scan checks, top synthesis, and early sign-off of both levels |
| `make` (`make all`) | Both levels from a clean checkout to GDS, the bank's ECO included, and the hand-off views in `build/handoff` |
| `make signoff` | `make all`, then the command at both levels and the project's own checks |
| `make function` | Testbench runs through `signoff --only lock,design,bench` at both levels |
| `make model` | The two Murphi protocol models (outside CI) |
| `make bank-place`, `make top-place` | Each level through global placement |
| `make bank-cts bank-grt bank-route bank-final bank-eco bank-gds bank-views` | The bank's later stages, each from the database that the one before saved |
| `make top-cts top-grt top-route top-final top-gds` | The top's later stages |
| `make fourstate`, `make scan-shift-bank`, `make phys-checks` | The project's own checks |

Run records and the table of runs are in `runs/`.
