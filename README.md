# KOLINSKY-HCS packet header context store

The store keeps the packet headers of 128 run-to-completion threads for one 200G pipe of the network processor.
Headers arrive from the parser on the west edge, are edited by eight core ports on the north edge, and leave packed to
the deparser on the east edge. They are held in 1,024 segments of 32 bytes, spread over eight hardened bank
partitions (`hcs_bank`, five fakeregfile_128x64 SRAMs each) under a top level (`hcs_top`) that holds the request
distribution, the response crossbar, the ingress writer, the egress walker and packer, and the control registers.
The target is ASAP7 at 941 ps (1.0625 GHz) at SS, 0.63 V, 100 C.

![Routed bank partition](runs/images/bank_route_r007.png)

The picture shows the routed bank partition of run r007 (96.12 x 68.04 um), before its second ECO round: the five
register files along its north edge and the queues, arbiters and write merge between them and the pin edge on the
south. The placed top is shown in
`runs/images/top_congestion_r008b.png` with its global-route congestion.

## Status

The design is **not signed off**. The bank partition is routed to GDS and signed off: the whole `signoff` run gives
SIGNOFF PASS (run r007, after two timing ECO rounds on the routed database). The top is placed on the outline for
53% utilization of the final cells, but it does not route: global route overflows in the middle of its spine, and it
is far over its cell ceiling. Testbench figures come from commit 02a79e5; layout figures from the run named in each
row (`runs/index.rst` gives each run's commit).

| Target | Limit | Measured | Source |
| --- | --- | --- | --- |
| Core accesses per cycle (workload) | at least 6.0 | 6.492 | testbench, workload |
| Ingress segments per cycle | at least 1.0 | 1.000 | testbench, workload |
| Egress segments per cycle | at least 1.0 | 1.000 (3,999 of 4,000 in the window) | testbench, workload |
| Load latency, every port and bank | at most 6 cycles | 6 | testbench, latency |
| Load latency spread | 0 | 0 | testbench, latency |
| Walk latency | at most 5 cycles | 5 | testbench, latency |
| Line and branch coverage, both levels | at least 90% | 100% and 100% | signoff coverage |
| Mutants caught, top level | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | CI at f6a5900 |
| Mutants caught, bank level | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | CI at f6a5900, r007 sign-off |
| Bank cells (synthesis) | at most 63,000 | 14,099 | r007 |
| Top cells (synthesis) | at most 48,000 | 78,543 (missed) | r009 |
| Bank setup slack at SS, extracted | at least 0 | +10.6 ps | r007 after ECO |
| Bank hold slack at FF, extracted | at least 0 | +7.2 ps | r007 after ECO |
| Bank IR drop | at most 0.5% | 0.380% | r007 |
| Bank DRC and LVS | clean | clean | r007 |
| Bank clock-pin slew at TT | at most 60 ps | pass (64.5 ps on 5 pins before the second ECO) | r007 |
| Bank gate-level simulation, random starts | pass | pass | r007 |
| Bank sign-off | SIGNOFF PASS | SIGNOFF PASS | r007 |
| Top setup slack at SS, placed | within 5% of 941 ps | -79.9 ps (missed) | r014 |
| Top global-route overflow | 0 | 107,130 (missed) | r010 |
| Utilization, both levels | 53% of final cells | 51.1% with the placed top (r012) and the routed bank | own script |
| SLVT share | at most 28% | 6.0% | own script, r012 placement and r007 bank |
| Scan chains | at most 700 flops | bank 474 to 475 (final netlist); placed top 69 to 585 | own scan shift simulation |
| Control outputs known after reset | all | all 23 | own four-state simulation |

## What is closed and open

Closed:
- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table (`doc/design_review.rst`, with the review
  of a proposed staging change that was not adopted) and the integration notes (`doc/integration.rst`).
- The protocol models (`make model`), whose counterexamples run as testbench cases.
- The RTL at full size (queue depth 3) and the testbench: nine runs, all passing from zero, random and all-ones
  starts, with mutants above both bars and 100% line and branch coverage at both levels. Surviving mutants that
  the ports cannot see are listed with their reasons.
- The bank partition: routed, two timing ECO rounds on the routed database, GDS and its views, signed off with
  SIGNOFF PASS (run r007, figures in `runs/signoff.csv`).
- The project's own checks: four-state simulation, scan shift simulation, flat timing across the levels, clock
  arrivals across the levels, utilization, aspect ratio and channels, SLVT share (`make signoff` runs them after the
  command; each is shown to fail on a bad input by its `-bad` target).
- CI: lint, testbench and mutants at both levels, the bank through global placement with its floorplan and scan
  checks, top synthesis, and early sign-off of both levels.

Open, each in `signoff/pending` with its figure:
- The top does not route (finding R10 of the review stands). Global route overflows by 107,130 with the 75 um spine
  that 53% of the final cells gives, in the middle 230 um of the spine where the port fronts and the response
  crossbar sit (runs r008 to r010). A larger die moves the problem to timing.
- The top is over its cell ceiling: 78,543 cells at synthesis against 48,000. Staging (40 entries of 271 bits) and the
  response crossbar are about three quarters of it. A change that would keep segment data in the banks' SRAMs was
  reviewed and not adopted: it needs five fixes, three in the bank, and saves only 11,000 to 15,000 cells.
- The top misses setup after placement by 79.9 ps (run r014, TNS -12.7 ns): scan inputs of the far banks timed
  against the 470 ps port budget, and the core side responses into the transmit handler and the response muxes.
  After its clock tree, repair started at -210 ps on the same scan inputs (run r014, left in repair).
- Not run: the top's routing, GDS and sign-off, flat timing with a routed top, the top's scan shift simulation on a
  final netlist, the top's IR drop with the bump feed points (`make top-power-sources` writes them), and RTL freeze.
- Two surviving mutants of the walker's staging rule are not caught by the command's mutation run, although the case
  written for them (`staging_last_entry`) catches the same mutations applied by hand (doc/plan.rst, Verification).
- Ingress does not accept interleaved headers. The interface requires each header in one piece; the protocol model's
  interleaved case (`tests/cases/murphi_pool_exhaustion_interleaved.case`) stalls the RTL and is not in the cases run.
- The top's floorplan and scan check (`make check-top-floorplan`, not in CI) fails on the run r012 placement only
  on four 12.02 um channels; the floorplan now keeps them a grid step under 12 um, not yet placed again.
- After the top's clock tree (run r013, registers at about 670 ps) the worst endpoint was the core reset's
  synchronizer at -315 ps, where a bound that ignored clock latency met an input delay counted from the mean
  register arrival. The bound now keeps clock latency on both sides; the top's tree has not been built again with
  it.
- The top's clock tree balances the banks as macros and puts the top's registers at 651 to 672 ps, behind about 200
  delay buffers (runs r009, r013 and r014); hanging the banks on the register tree afterwards failed (run r012). A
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
