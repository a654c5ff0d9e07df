Run r038: the top's clock tree with the banks on a branch of their own
======================================================================

Cause
-----

Run r036's top, routed, was -515.7 ps at SS, and -212.5 ps already after its tree. Its tree, read
on its ``4_cts.odb`` at SS with the parasitics estimated from placement:

- With the banks on the clock net, the tree builder put the banks and the 274 clock gates (each
  with its subtree's insertion delay) on one tree, ``clk``, and the 3,618 ungated registers on
  another, ``clk_regs``, fed from the clock port through a chain of eleven delay buffers (about
  270 ps). The banks' clock pins were reached at 321.8 to 346.7 ps.
- The registers were clocked at 556 to 769 ps (mean 667.0; 5,307 between 625 and 650 ps and
  11,150 between 650 and 675), the clock gates' clock pins at 427 to 692 ps.
- The worst path, ``u_resp_xbar.g_bank[0].u_ack_buffer.g_entry[2].stored_port[0]`` to
  ``u_resp_xbar.g_bank[6].u_load_buffer.port_free[2]``, was launched through a gate at 761.3 ps
  and captured through the ungated tree at 558.8 ps, with 0.00 ps of clock reconvergence
  pessimism removed: the two paths shared only the clock port.

Tree studies on run r036's placement
------------------------------------

Each study is the tree stage alone (``TOP_CTS_REPAIR=0``, no scan restitch) on a copy of run
r036's ``3_place.odb``, with the banks' clock pins taken off before the tree is built
(``flow/hcs_top/cts_setup.tcl``) and hung after it on an H-tree of their own
(``flow/hcs_top/bank_clock.tcl``). The branch is fed from the clock port beside the register
tree's root and delayed by buffers until its mean arrival is the registers' mean less the bank's
mean insertion delay in its slow view (the mean of its minimum and maximum clock tree paths,
230.7 ps). Arrivals are the top's registers on ``clk`` at SS; slack is setup at SS before any
repair.

===========================================  ===================================  ==========
Tree                                         register arrivals (min, 5%, mean,    setup
                                             95%, max)
===========================================  ===================================  ==========
run r036 (banks on the net)                  556, -, 667.0, -, 769 ps             -212.5 ps
banks off, builder's defaults                438.3, 499.0, 532.7, 565.4, 605.9    -145.4 ps
banks off, no subtree insertion delays       320.0, 368.5, 533.7, 617.7, 631.3    not read
banks off, ``-balance_levels``               as with the builder's defaults       as there
banks off, gates clustered within 30 um      446.2, 476.6, 524.7, 560.2, 595.4    -140.8 ps
the same, then buffers ahead of early gates  446.2, 503.2, 528.4, 560.2, 595.4    -136.9 ps
===========================================  ===================================  ==========

- The tree builder stopped with CTS-0065 (its characterization table out of range) when asked to
  build the banks' branch alone (``clock_tree_synthesis -clk_nets``), so the branch is built by
  script: a BUFx12 between each column's two banks, one between each pair of columns, and the
  root, with BUFx8 delay buffers behind the root. Its pins came within 18 ps of each other
  (301.8 to 322.2 ps).
- Without the subtrees' insertion delays, the gated registers came up to 250 ps after the
  ungated ones.
- The builder clusters clock gates in groups of four within 192 um by default; within 30 um the
  spread narrowed a little.
- Split by tree on the last study's database (before the gate buffers): the ungated registers at
  490.7 to 581.6 ps (mean 518.1), the gated ones at 446.2 to 595.4 ps (mean 525.9). The means
  agree, so the spread lies among the gates' subtrees. ``balance_gated_branches`` puts BUFx4
  buffers ahead of each gate whose registers' mean arrival is 25 ps or more before the mean of all
  registers (two passes; 30 buffers on run r036's tree). Gates whose registers come late are left.

Run r038: the top from synthesis with the final bank views
----------------------------------------------------------

``make top-place top-cts TOP_WORK=build/hcs_top_r038`` with the views of the signed-off bank (run
r037), the clock settings above in ``flow/hcs_top/config.mk`` and ``TOP_CTS_REPAIR = 1``, which now
repairs slew and capacitance, then setup, then hold after the tree (with run r036's tree only hold
was repaired there).

=====================================  ============================================
Stage (estimated parasitics)           run r038
=====================================  ============================================
placement                              setup -37.2 ps at SS (TNS -1.41 ns), hold +0.8 ps at FF
tree                                   registers 427.5 to 588.9 ps (5% 482.5, mean 519.8, 95% 546.7)
gate buffers (two passes)              35 buffers; 461.2 to 593.4 ps (5% 504.2, mean 527.4, 95% 551.2)
banks' branch                          target 300.8 ps (view: 226.6 ps), 289.2 ps after one buffer
after the tree                         setup -141.1 ps (TNS -30.98 ns), hold -89.1 ps at FF (-41.17 ns)
scan restitch                          scan inputs under zero hold slack at FF: 629 before, 386 after
repair_design                          90 buffers, 3 resized (134 slew, 2 capacitance misses)
setup repair (17 min)                  491 buffers, 1,045 resized (622 to another Vt), 54 pin swaps,
                                       2 clones, 7 buffers removed; 1,053 endpoints under the 20 ps margin
hold repair (2 min)                    5,883 endpoints under the 15 ps margin at the start
after legalization                     setup +9.8 ps at SS (TNS 0), hold +11.6 ps at FF (TNS 0)
=====================================  ============================================

The whole tree stage took 24 minutes at 8 threads (run r036's, hold repair only: 6 minutes).

Global route and its repair
---------------------------

``make top-grt`` (the stage's settings of run r036) routed the repaired tree with no overflow in
7 min 14 s (2,697,696 um of wire). Read with the global route's parasitics (a probe on
``5_1_grt.odb``), the top was far from the estimate that the tree's repair had met:

=====================================  ============================================
Reading at SS setup / FF hold          run r038
=====================================  ============================================
placement estimate after the tree      +9.8 ps / +11.6 ps
global route                           -124.3 ps (TNS -41.1 ns) / -63.9 ps (TNS -5.9 ns);
                                       204 pins over the slew or capacitance limit at SS
=====================================  ============================================

The worst paths ran from ``u_core_ports.u_allocator`` and the banks' outputs into
``u_resp_xbar.picked_primary`` and into bank 7's request inputs.

``flow/hcs_top/grt_repair.tcl`` (``make top-grt-repair``) then repaired from the unrepaired copy
of that route. Its first form, repair with the global route's own parasitics inside an incremental
route, stopped in ``repair_design`` with GRT-0183 (heap underflow during 3D maze routing, on a net
that the repair had made). Its second form repairs against the placement estimate with the
signal wires scaled, then legalizes and routes the whole top again. At the ECO's scale (1.5 times
the platform's resistance, 1.3 times its capacitance) the estimate read -296.2 ps with 3,768
endpoints to repair; that run was stopped, and the scale set to 1.3 and 1.2, at which it read
-168.3 ps (2,515 endpoints, hold -18.5 ps at FF):

=====================================  ============================================
Step                                   run r038
=====================================  ============================================
repair_design                          688 buffers in 644 nets, 221 resized (828 slew misses)
setup repair (16 min)                  827 buffers, 5,193 resized (2,850 to another Vt), 176 pin
                                       swaps, 20 clones, 61 buffers removed
hold repair                            111 buffers (141 endpoints under the 15 ps margin)
scaled estimate after repair           -59.3 ps (TNS -7.96 ns) / +5.2 ps
global route again                     no overflow; -111.9 ps (TNS -10.1 ns) / -51.4 ps (TNS -3.2 ns)
=====================================  ============================================

The repair took TNS from -41.1 to -10.1 ns, but the worst path only from -124.3 to -111.9 ps:
``u_bank3/wa_port[0]`` to ``u_resp_xbar.picked_primary[12]``, launched by bank 3, whose clock pin
the global route's wires reached at 379.3 ps against the branch's target of 348.2 ps (the mean
register arrival, 574.8 ps on these wires, less the view's 226.6 ps). In the branch, the BUFx8
delay buffer drove 64.2 fF of trunk (112.9 ps of slew) and the BUFx12 after it took 158.4 ps.

The banks' branch timed again on the global route
--------------------------------------------------

A probe swapped the branch's buffers in place: the column buffers and pair buffers as BUFx16f
and the delay buffer as BUFx12 clocked the banks at 187.0 to 190.8 ps. ``retime_bank_branch``
(``flow/hcs_top/bank_clock.tcl``, run at the end of ``grt_repair.tcl`` by
``flow/hcs_top/grt_bank_branch.tcl``) makes every buffer of the branch a BUFx16f and delays the
branch to its target again, in an incremental global route. Here it ran once on the repaired
route by a wrapper (``load_design`` of that route, the stage's routing settings, then
``grt_bank_branch.tcl``), since the repair had run before the step was written.

=====================================  ============================================
Reading at SS setup / FF hold          run r038
=====================================  ============================================
banks' clock pins                      338.1 to 356.2 ps, mean 343.2, target 348.2 (no delay
                                       buffer added)
global route, incremental              GRT-0115 (finished with congestion; no report written)
after it                               -130.0 ps (TNS -7.26 ns) / -56.1 ps (TNS -4.54 ns)
=====================================  ============================================

With every buffer a BUFx16f the branch came 160 ps early in the probe but on target here, where
the incremental route re-routed the branch's nets. The pair buffers' input wires stay the
branch's slowest part (121.0 ps in the BUFx16f after the trunk). The worst paths are now the
top's into the banks: ``u_ingress.wi_data[49]`` (clocked at 558.9 ps through the ingress write
gate) to ``u_bank3/wi_data[49]`` (-125.9 ps), bank 3's ``wi_data[74]`` (-130.0 ps) and bank 7's
``rq_be[9]`` (-103.4 ps). Detailed routing started from this route with that timing, to be
repaired by the ECO on the routed database.

Detailed route and finish
-------------------------

``make top-route`` (7 threads, alone on the machine) routed the top to 0 violations in 2 h 29 min
of detailed routing (2 h 32 min for the stage), peak 36.1 GB: 72,145 violations after the first
iteration, 23,236 after the second, and none after the last (run r036: 72,058, 24,063, 22 iterations,
39.8 GB). ``make top-final`` took 10 min 25 s, with ``flow/common/final_report.tcl`` now run at the
top too (``6_final_timing.rpt``, each corner annotated from the extraction on its own).

=====================================  ============================================
Final report (extracted)               run r038 (run r036)
=====================================  ============================================
setup at SS                            -262.4 ps, TNS -127.9 ns (-515.7 ps, -601.5 ns)
hold at FF                             -69.6 ps, TNS -6.54 ns (-62.1 ps)
hold at SS                             -65.4 ps, TNS -1.67 ns
setup at FF                            +65.0 ps
pins over the slew limit at SS         1,034 (2,249), worst 613.6 ps at ``place32548/A``
pins over the capacitance limit        2, worst 103.5 fF against 92.16 at ``place33964/Y``
=====================================  ============================================

The worst setup path is a request byte enable of port 1's front,
``u_core_ports.g_front[1].u_front.rq_be[1]``, clocked at 595.8 ps, through an INVx4 and three
repeaters (BUFx5, BUFx5, BUFx2) that each drive 35 to 69 fF of routed wire (190.7, 187.0 and
297.1 ps) to ``u_bank7/rq_be[9]``, whose clock pin the extraction reaches at 314.6 ps; bank 3's
copy of the same net is next. These are the placement's repeaters on the request nets that run
the length of the spine; the repair at global route read them on the scaled estimate, not on
their routed wires. The worst hold paths are scan inputs between port fronts
(``g_front[5].u_front.rq_op[1]`` to ``g_front[7].u_front.second[94]/SI``, -42.7 ps in the list).

The layout picture is ``runs/images/top_route_r038.png`` (``make top-image
TOP_IMAGE_STAGE=6_final``).

Sign-off, routing and timing
----------------------------

``signoff run signoff/hcs_top.toml --only routing,timing --out build/signoff_top_r038`` on the
routed top (``build/hcs_top`` linked to run r038's folder):

=====================================  ============================================
Check                                  run r038 (run r036)
=====================================  ============================================
routing                                pass, 6 of 6 (pass)
parasitics, corners                    pass
setup at SS                            -262.4 ps at 2,178 of 56,987 endpoints, -122.8 ns in all
                                       (-517.8 ps at 4,868, -594.2 ns)
setup at TT                            -25.6 ps at 3 endpoints (bank 3's ``wi_data[74]``)
output setup at SS                     -109.9 ps at 95 of 1,013 (port 5's response data)
                                       (-116.4 ps)
hold at FF                             -69.6 ps at 292 endpoints, -2.88 ns (-62.1 ps at 579)
hold at SS                             -42.0 ps at 34 (scan_in[85] into the west gather)
                                       (-40.6 ps at 59)
slew                                   988 pins over at SS (worst 613.6 ps against 320), 402 at
                                       TT, 399 at FF (2,241 at SS)
capacitance                            2 pins over (103.1 fF against 92.16) (7 to 8)
clock slew at TT                       341.7 ps against 60 at 280 of 24,168 clock pins, worst at
                                       ``g_front[7].u_front.rq_data[13]/CLK`` (197.1 ps at 490)
port-register skew                     122.2 ps at SS against 47.05, 901 of 3,896 over; 117.9 ps
                                       at TT, 115.4 ps at FF (86.6 ps at SS)
sdc, constrained, exceptions           pass
=====================================  ============================================

The command's verdict: SIGNOFF PARTIAL (6 checks pass; slack, clocks and electrical open; the
rest not run). The clock misses are new at port 7's front, whose ``rq_data`` registers are
clocked 122 ps after the port registers' mean at SS with 341.7 ps of slew at TT; that branch has
not been traced yet. The next step is the ECO on this routed top (``make top-eco``, written for
both levels and not yet run at the top), for the spine's long request nets, the slew misses and
hold, and the clock branch at port 7's front.
