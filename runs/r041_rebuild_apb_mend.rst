Run r041: both levels rebuilt from a clean checkout with the APB bridge's reset mended
======================================================================================

Cause
-----

The build folder was empty when this run started, and the APB bridge had to be laid out again: a one-edge APB
reset let a transfer that it cut complete in the access phase of the master's next transfer (the bridge now
resets from the edge after the synchronized pin falls, and ``apb_pready`` is gated from then, commit 6b2191d).
The bank's RTL is unchanged. Both levels were built from the committed files: the bank by ``make bank-place
bank-cts bank-grt bank-route bank-final`` and ``make bank-eco-rounds`` (8 threads), the first clean rebuild
that runs every ECO round with ``flow/common/eco.tcl`` as it stands; the top by ``make top-place top-cts
top-grt`` (7 threads) on the views of the routed bank written before its rounds, as in runs r039 and r040.

The bank
--------

Synthesis to the finished bank took 90 minutes. Its final report reads exactly run r039's (and r033's) routed
row, setup -139.2 ps at SS (TNS -579.5 ps) and hold -5.8 ps at FF, so the bank's flow repeats at a fixed thread
count. The rounds then ran until ``scripts/timing_met.py`` read both met:

=====================================  ============================================
Round (final report, extracted)        setup at SS / hold at FF
=====================================  ============================================
routed, before any round               -139.2 ps (TNS -579.5 ps) / -5.8 ps
first round                            -82.8 ps (TNS -13.18 ns) / -42.0 ps (TNS -1.10 ns)
second round                           +9.9 ps / +2.4 ps (hold at SS +11.3 ps)
=====================================  ============================================

The first round cloned 8 clock drivers, split 53 repeater nets (73 clones), read +10.1 ps at SS and +5.1 ps
at FF after its second pass and rerouted 1,394 nets. Its extraction read the worst setup path through
``place2884`` and ``place2882`` (12 and 24 loads, 160.3 ps in the BUFx4f) into the meta memory's write data,
and the worst hold paths at ingress inputs (``wi_data[99]`` to ``ingress_data[99]``, whose register is
clocked 72 ps after the reference register at FF). The second round split 9 nets and stopped in its detailed
route with DRT-1231 (``ingress_data[43]/D`` without an access point); the recipe ran it again in a new session
with that net on the access list, which read +19.0 ps and +5.0 ps and rerouted 796 nets (detailed route
41 min, 11.8 GB). Two rounds sufficed, against three in run r040, whose first two ran with the script before
the slew split.

``make bank-gds bank-views``, then ``signoff run signoff/hcs_bank.toml --out build/signoff_bank`` (11 min):
**SIGNOFF FAIL**, 25 checks pass, two fail.

=====================================  ============================================
Check                                  run r041 (run r040's signed-off bank)
=====================================  ============================================
setup at SS                            -1.1 ps at 1 of 8,330 endpoints, ``wi_data[239]`` to
                                       ``ingress_parity[29]`` (+30.5 ps)
hold at FF / at SS                     +2.4 ps / +18.9 ps (+5.7 ps at FF)
port-register skew                     55.7 ps at SS against 47.05, 174 of 3,468 over, the
                                       latest ``ingress_data[59]`` at 296.2 ps against a mean
                                       of 240.6; 49.3 ps at TT (11 over), 45.4 ps at FF
                                       (44.6 ps)
clock slew at TT                       47.7 ps against 60 (47.8 ps)
IR drop                                0.381% VSS, 0.339% VDD (0.381%)
cell area, power                       3,138.1 um2, 49.28 mW (3,120.8 um2, 49.17 mW)
drc, lvs, routing, rtl, equiv          pass (pass)
=====================================  ============================================

The flow's final report read +9.9 ps at SS, and the sign-off's own extraction -1.1 ps on an input path. The
latest port register, ``ingress_data[59]``, hangs on ``clkbuf_leaf_6_clk_regs`` (BUFx8, 30 registers), which
takes 87.9 ps at SS on the flow's extraction, below ``clkbuf_2_0_0_clk_regs``, whose net is the one on which the
first round placed ``clock_clone_7`` (one register moved to it, at x 18.0, y 1.2 um); whether the clone or the
leaf's own wire made those registers late was not read further. Both misses are in ``signoff/pending``, and the figures were not written to ``runs/signoff.csv``, which
keeps run r040's passing bank. The routed bank after its rounds is ``runs/images/bank_route_r041.png`` (``make
bank-image``). So a clean rebuild with the ECO script as it stands reaches the flow's own
timing target in two rounds but not sign-off.

The top: the estimate scaled
----------------------------

Run r040's routed worst path ran through placement repeaters (BUFx3, BUFx2) that drove 30 to 63 fF of routed
wire each, which the placement estimate had passed, and on run r038 the placement estimate with the signal
wires at 1.5 times the platform's resistance and 1.3 times its capacitance (the ECO's scale) read -296.2 ps,
close to the -262.4 ps extracted at sign-off. The first top of this run (``build/hcs_top_r041s``) was built with
that scale in placement, its repair and the tree's repair (a top ``rc.tcl`` over the bank's, in the working
tree at commit e2a48c7; not committed):

=====================================  =========================  =========================
Top stage                              scaled estimate (r041s)    platform estimate (r041)
=====================================  =========================  =========================
placement                              -274.0 ps, TNS -64.9 ns    -65.4 ps, TNS -0.75 ns
after the tree                         -369.4 ps / -95.0 ps       -117.8 ps / -82.2 ps
setup repair after the tree            405 s, gave up (RSZ-0062)  1,599 s
                                       at -164.7 ps, 3,456
                                       endpoints; 60 buffers,
                                       1,293 cells resized
after the tree's repair                -164.8 ps / +11.6 ps       -17.8 ps / +1.9 ps
global route: setup at SS              -169.1 ps, TNS -79.5 ns,   -234.4 ps, TNS -46.9 ns,
                                       1,705 endpoints            1,001 endpoints
global route: hold at FF               -70.4 ps, 1,567 endpoints  -44.0 ps, 399 endpoints
vias, wire                             1,253,057, 2,704,962 um    1,223,473, 2,685,471 um
overflow                               0                          0
=====================================  =========================  =========================

Setup is at SS and hold at FF; each stage is read on its own estimate, and the global route with its own
parasitics (run r040's plain global route: -132.0 ps, TNS -31.7 ns, hold -37.4 ps). With the scale the setup
repair stopped early, since sizing and the few buffers it tried did not move the worst paths, and the global
route read more failing endpoints and a larger TNS than without it. The scale was therefore dropped, and the
top was built again from synthesis with the committed flow (``build/hcs_top``, the right-hand column).

On the scaled top's global route the worst paths were the egress staging's scan output (``scan_out[79]``,
-169.1 ps, through eleven BUFx4f) and the response load buffers' ``port_free`` registers (-156.4 ps). The
latter launch from a load buffer entry's register clocked at 711.3 ps, 168 ps after the capturing register:
its gated subtree's leaf (``clkbuf_3_6__f_u_resp_xbar.g_bank[2].u_load_buffer.g_entry[3].entry_clk``, a
BUFx8) drives 10 registers spread over 149 um of the spine (x 127.0 to 275.7 um), with 306.2 ps of slew at
the far register. That is the register at which run r040's sign-off found its worst clock slew.

The top as committed
--------------------

Its global route's worst path runs from the ingress writer's ``wi_data[189]`` register (clocked at 600.7 ps)
through an INVx4 and four placement repeaters to ``u_bank7/wi_data[189]`` and ``u_bank3``:

::

     3   35.47   62.35   31.34  729.26 v place34550/Y (BUFx6f_ASAP7_75t_L)
     3   48.15   81.00  113.89  843.14 v place34549/Y (BUFx5_ASAP7_75t_L)
     3   62.16   79.75  226.94 1070.08 v place34548/Y (BUFx5_ASAP7_75t_L)
     2   26.03  134.75  359.10 1429.18 v place34547/Y (BUFx2_ASAP7_75t_L)
                148.09   23.41 1452.59 v u_bank7/wi_data[189] (hcs_bank)

This is the class of run r040's routed worst path (a BUFx2 that takes 286 to 359 ps at the end of a chain of
repeaters on a net broadcast to several banks). The same flow from the same tree script gave -132.0 ps at
global route in run r040 and -234.4 ps here, so the worst path at this stage moves by 100 ps between
placements. The top was not detail-routed in this run: its detailed route takes about 2 h 40 min at 7 threads
and 35.6 GB, and it could not end before the run's work was committed. Its global route
(``5_1_grt.odb``) is the starting point of the next detailed route. The picture is
``runs/images/top_grt_r041.png`` (``make top-image TOP_IMAGE_STAGE=5_1_grt``).

Not run
-------

A third ECO round on the bank; the top's detailed route, final stage, ECO, GDS and sign-off, on the bank's new
views or any; flat timing across both levels (the flat run
needs a routed top, and the bank-alone run was made only on the routed bank before its rounds, where it failed
as it must at -142.7 ps); the hand-off (``make handoff``), whose per-mode SDC step was run on the bank alone.
