# KOLINSKY-HCS packet header context store

The store keeps the packet headers of 128 run-to-completion threads for one 200G pipe of the network processor.
Headers arrive from the parser on the west edge, are edited by eight core ports on the north edge, and leave packed to
the deparser on the east edge. They are held in 1,024 segments of 32 bytes, spread over eight hardened bank
partitions (`hcs_bank`, five fakeregfile_128x64 SRAMs each) under a top level (`hcs_top`) that holds the request
distribution, the response crossbar, the ingress writer, the egress walker and packer, and the control registers.
The target is ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed top level](runs/images/top_route_r038.png)

The picture shows the routed top of run r038 (475.0 x 216.0 um, supply straps and fill hidden): the two rows of
four banks, the south row mirrored, and the top's cells and wires in the 86.4 um spine between them and near the
edge pins in the side margins. The bank partition is 96.12 x 63.72 um at its 0.65 target density (run r028; its
routed picture before its ECO is `runs/images/bank_route_r028.png`).

## Status

The design is **not signed off**. The bank partition is built at 0.65 target density, 63.72 um tall, so that the top's spine is 86.4 um instead of 76.1. Its ECO rounds (`flow/common/eco.tcl`) time the nets that they make or change by a placement estimate scaled to the bank's extraction (1.5 times the platform's wire resistance, 1.3 times its capacitance), read the extraction again after each repair pass for every net whose pins stayed put, split repeater nets of 32 loads or more on the paths within the 40 ps margin, lock the cells that they leave alone, and repair against that margin. Six rounds from run r033's route (runs r034 and r037, `runs/r036_r037_top_route_and_bank_eco.rst`) give, in the flow's own final report, setup +23.1 ps at SS and hold +4.8 ps at FF (run r034's third round: -26.7 ps, SIGNOFF OPEN). The whole sign-off of that bank (`make bank-signoff`, then again with `--record`) gives **SIGNOFF PASS**: 27 checks pass, setup +31.6 ps at SS, hold +5.3 ps at FF, port skew 40.8 ps at SS against 47.05, clock slew 48.3 ps at TT, IR drop 0.381%, DRC and LVS clean, and `runs/signoff.csv` now holds its figures (cell area 3,109.2 um2, core 5,784.2 um2, die 6,124.8 um2). The top with the halo on the banks' grid (run r036) is routed for the first time: 0 violations by the detailed router's count after 22 iterations (2 h 44 min, 39.8 GB). Its timing, extracted, is far off: setup -515.7 ps at SS (TNS -601.5 ns), hold -62.1 ps at FF, 2,249 pins over the slew limit; no repair has run since the tree's hold repair, and the tree puts the top registers' 660 ps of insertion delay in separate branches (clocked at 556 to 769 ps at SS), so on-chip variation takes most of it on both sides of a path. The top is being rebuilt (run r038, `runs/r038_top_tree.rst`) from synthesis on the signed-off bank's views, with a new clock tree: the banks are taken off the tree builder and hung on an H-tree of their own, timed so that their registers are clocked with the top's, the clock gates are clustered within 30 um, and gates whose registers come early get buffers ahead of them. The top's registers are now clocked at 461 to 593 ps at SS (run r036: 556 to 769 ps), and setup after the tree read -141.1 ps (-212.5 ps in run r036); the tree stage now repairs slew, setup and hold, and reached +9.8 ps at SS and +11.6 ps at FF on the placement estimate. The global route's wires read -124.3 ps; a repair stage at global route (`flow/hcs_top/grt_repair.tcl`) and the banks' branch timed again on the global route left it at -130.0 ps (TNS -7.26 ns, from -41.1) and hold at -56.1 ps at FF, with no overflow. Detailed routing took it to 0 violations (2 h 29 min, 36.1 GB), and a sign-off run limited to routing and timing (`--only routing,timing`) on it passes routing, parasitics, corners, sdc, constrained and exceptions, and puts setup at -262.4 ps at SS (2,178 of 56,987 endpoints, -122.8 ns in all; run r036: -517.8 ps at 4,868 endpoints), hold at -69.6 ps at FF (292 endpoints) and 988 pins over the slew limit at SS (run r036: 2,241), while the clocks got worse at a few places: clock slew up to 341.7 ps at TT at 280 clock pins (run r036: 197.1 ps at 490) and port-register skew of 122.2 ps at SS (run r036: 86.6 ps), each in `signoff/pending`. The worst paths are the request nets that run the length of the spine, through placement repeaters that each drive 35 to 69 fF of routed wire; no ECO has yet run on this route, and its GDS, drc, lvs, ir and the rest of the whole sign-off have not been run on it.

Run r039 (`runs/r039_rebuild.rst`) rebuilt both levels from a clean checkout, the build folder of every earlier run having been lost with the machine. The bank's flow repeats exactly: routed, it reads run r033's figures to the tenth of a picosecond (setup -139.2 ps at SS, hold -5.8 ps at FF); its first ECO round, as the script now stands, left -71.5 ps (TNS -14.15 ns) and hold -5.0 ps, and the later rounds are in that record as far as they ran. The top, built on the routed bank's views before its ECO rounds, was placed at -34.6 ps and repaired after its tree to -10.1 ps at SS and +10.6 ps at FF on the placement estimate. Its global route is now resistance-aware (`-resistance_aware -critical_nets_percentage 10`): from the same tree it reads setup -22.5 ps at SS (TNS -0.74 ns) and hold -6.5 ps at FF with its own parasitics, against -132.0 ps (TNS -31.7 ns) and -37.4 ps as the stage stood, with no overflow either way; the repair at global route is off by default now (`TOP_GRT_REPAIR`). The detailed route from that global route converged more slowly than run r038's (94,272 violations after its first iteration, 52,053 after its second and 58,324 after its third, against 72,145, 23,236 and 22,224) and was stopped in its fourth iteration, so run r039 has no routed top; the figures of the routed top above and below are still run r038's.

The top's last whole `signoff` run is that of run r026d at commit 8c5c044: routed, but dirty (one iteration of
detailed routing left 169,619 violations, nearly all in the spine), SIGNOFF FAIL. It passed lock, design, bench,
coverage, mutants, gatesim, equiv, structure, crossings, placement, grid, macros, power, parasitics, corners, sdc,
constrained, exceptions and goals; it failed or left open size, routing, slack, electrical, clocks, lvs, drc, ir
and rtl, each in `signoff/pending` with its figure (`runs/r026d_top_routed.rst`), and record. Since then (runs
r029 and r029b, `runs/r029_top_grid.rst`): synthesis keeps the register arrays' entries apart, and the rtl check
passes on the synthesized netlist; the grid's via pads, which had closed a third of the spine's M4 and M6 tracks
to long wires unseen by global route, now close about 10%; and on the lower bank global route converges with no
overflow, and the first detailed-route iteration leaves 77,928 violations (r026d: 169,619), most on M2 and M3.
The top is not yet routed clean and has not been signed off again. It is also far over its cell ceiling.
Testbench figures come from commit 65b19f1; layout figures from the run named in each row (`runs/index.rst` gives
each run's commit).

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
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS | rebuilt bank (r020), at 9b4146d and 18a5c3d |
| Bank sign-off at 0.65 density | SIGNOFF PASS | SIGNOFF PASS: setup +30.5 ps at SS, hold +5.7 ps at FF, port skew 44.6 ps, clock slew 47.8 ps, IR drop 0.381%, 28 checks pass; recorded in `runs/signoff.csv` | r040: the bank rebuilt in r039, after three ECO rounds (the third with commit 95a3e67's eco.tcl) |
| Top setup slack at SS, placed | within 5% of 941 ps | -30.4 ps, TNS -0.12 ns | r026 (commit 5bb284d) |
| Top setup slack at SS, after the clock tree | at least 0 | +9.8 ps (hold +11.6 ps at FF), placement estimate, after slew, setup and hold repair | r038 (commit 99f6efc) |
| Top setup slack at SS, global route | at least 0 | -132.0 ps, TNS -31.7 ns; hold -37.4 ps at FF, plain route (missed; resistance-aware in r039: -22.5 ps, but its detailed route did not converge) | r040 (commit 95a3e67) |
| Top setup and hold slack, extracted | at least 0 | setup -262.4 ps at SS (2,178 endpoints, -122.8 ns), hold -69.6 ps at FF (292 endpoints), no ECO yet (missed; r036: -517.8 ps) | sign-off --only routing,timing on the routed r038 (commit d5728ee's flow) |
| Top global-route overflow | 0 | 0 after the tree, on the lower bank and the M3 grid | r029b, r030, r032, r036 (with the grid's halo, ac9d7d7) |
| Top detailed-route violations | 0 | 0; the sign-off's routing check passes | r036 (commit ac9d7d7's flow) and r038 (commit d5728ee's flow), sign-off --only routing,timing |
| Top DRC and LVS | clean | 27 of 30 DRC items fail; 2,847 shorts (missed) | sign-off of r026d at 8c5c044 |
| Top IR drop, bump-fed | at most 2.5% | 5.81% VDD, 6.37% VSS (missed) | sign-off of r026d at 8c5c044 |
| Top sign-off | SIGNOFF PASS | SIGNOFF FAIL | r026d at 8c5c044 |
| Flat timing across both levels | bank budgets met | setup -676.0 ps at SS, hold -116.4 ps at FF; every bank boundary over budget (missed) | own script on r026d |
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
- The bank partition at 0.65 target density: routed, six timing ECO rounds on the routed database, GDS and its
  views, signed off with SIGNOFF PASS (run r037; the 0.57 bank passed at commit 9b4146d, and rebuilt from a clean checkout with `make` in run r020 to
  the figures of run r007).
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
- CI: lint, testbench and mutants at both levels, the bank through global placement with its floorplan and scan
  checks, top synthesis, and early sign-off of both levels.

Open, each in `signoff/pending` with its figure:
- A rebuild of the bank from a clean checkout runs all six ECO rounds with the script as it now stands (the signed-off
  bank came from rounds run as the script grew, run r037). Run r039 rebuilt the bank and repeated its route exactly;
  its first round left -71.5 ps at SS (TNS -14.15 ns), worse than run r034's first round (-49.7 ps, TNS -1.39 ns),
  and the rounds after it are recorded in `runs/r039_rebuild.rst` as far as they ran. The rebuilt bank has not been
  signed off.
- The top's routing: run r036 (`runs/r036_r037_top_route_and_bank_eco.rst`) routes the top to 0 violations by the
  detailed router's count, in 22 iterations, after the banks' grid got a 0.9 um halo that keeps the spine's M3
  straps and their stacks off the banks' pin edges (run r035 had stalled at 476 to 737 violations there). The
  sign-off's routing check passes on that route (`--only routing,timing`); its drc and lvs have not yet been run on
  it, nor has the top's GDS been written from it (the last whole top sign-off, of run r026d, failed both). Run r038
  routes the top again, on the signed-off bank's own views, to 0 violations, and passes the same routing check; its
  GDS, drc and lvs have not been run either. Run r039's detailed route from the resistance-aware global route did not converge like run
  r038's and was stopped in its fourth iteration (58,324 violations after the third, 52,053 after the second, on every
  layer from M2 to M7); why has not yet been read on
  the layout.
- The top's timing and clocks: run r038 (`runs/r038_top_tree.rst`) rebuilt the tree (banks on a branch of their
  own; registers at 461 to 593 ps at SS instead of 556 to 769), repaired after it and at global route, and routed to
  0 violations. The sign-off (`--only routing,timing`) reads setup -262.4 ps at SS (2,178 endpoints; run r036:
  -517.8 ps at 4,868), output setup -109.9 ps, hold -69.6 ps at FF, 988 pins over the slew limit at SS, clock slew
  341.7 ps at TT at port 7's front and port-register skew 122.2 ps. The worst paths are the request nets that run
  the length of the spine, through placement repeaters into 35 to 69 fF of routed wire each. The ECO script serves
  the top too (`make top-eco`) but has not yet run there; the top's GDS has not been written from this route.
- Flat timing across both levels on run r026d's route (own script; not yet run on run r038's): setup -676.0 ps at SS and hold -116.4 ps at FF, and
  every bank boundary over its budget. The top's registers are clocked at 151.6 to 970.7 ps (mean 808.9) against
  the banks' 651.9 to 776.2 ps at SS.
- IR drop with the bump feed points: 5.81% on VDD and 6.37% on VSS against 2.5%, worst inside banks 2 and 4 (the
  bank alone drops 0.38%). The analysis draws 467 mW over the 0.101 mm2 die, 4.6 W/mm2, for which the grid was not
  sized. The M8 and M9 straps now stand at 5.4 um a rail instead of 10.8 (commit 20f7b49); no routed top has been
  analysed with them yet.
- The rtl check on the routed top of r026d: 476 of 24,111 registers' next states differ from the RTL or are
  unmatched, in egress staging, the walker's context and the packer's slots. Synthesis had merged the staging's
  40 link writes into wide ports, so the netlist named the links link[0..4][0..47]. Synthesis now maps register
  arrays one word an entry (commit 20f7b49), and the rtl check passes on run r029's synthesized netlist (six of the
  allocator's compare points rest on 20,000 random cycles, not a proof); no routed top carries that netlist yet.
- The top is over its cell ceiling: 79,592 cells at synthesis against 48,000 (run r026). Staging (40 entries of 271
  bits) and the response crossbar are about three quarters of it. A change that would keep segment data in the
  banks' SRAMs was reviewed and not adopted: it needs five fixes, three in the bank, and saves only 11,000 to
  15,000 cells.
- Ingress does not accept interleaved headers. The interface requires each header in one piece; the protocol model's
  interleaved case (`tests/cases/murphi_pool_exhaustion_interleaved.case`) stalls the RTL and is not in the cases run.
- The top's clock tree (run r038): the banks' branch is a hand-built H-tree whose long trunk wires, on the global
  route, make its pair buffers the slowest part of it (121 ps in a BUFx16f); the tree builder refused to build it
  (CTS-0065). The branch was timed on the placement estimate and again on the global route; it has not yet been read
  on a routed top. The clock gates' subtrees still spread the gated registers by about 90 ps at SS.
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
