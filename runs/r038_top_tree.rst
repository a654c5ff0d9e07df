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
