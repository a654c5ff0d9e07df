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
