Run r044: run r043's routed top signed off in part, its routed clock read, and the bank rebuilt clean
=====================================================================================================

Both levels ran at commit 5ef3f26 (the flow of commit ab92edb), 7 threads each, side by side: the bank's clean
rebuild from its global route (``build/hcs_bank_clean``, started in run r043 and stopped there by the memory
guard), and the first timing ECO round on run r043's routed top (``build/hcs_top_r043e``, a copy of
``build/hcs_top_xb``). Sign-off ran on run r043's routed top (``build/hcs_top_xb``, GDS merged with the bank of
run r042): ``--only drc,lvs`` and ``--only routing,timing``. The layout is run r043's
(``runs/images/top_route_r043.png``).

The bank from a clean checkout
------------------------------

``make bank-route bank-final bank-eco-rounds`` on run r043's bank global route. The route equals run r041's (the
flow's final report reads setup -139.2 ps at SS, TNS -579.5 ps, hold -5.8 ps at FF, as in run r041). The rounds
ran with the ECO script as committed (``flow/common/eco.tcl`` of commit 5ef3f26):

=====================================  ============================================
Bank (the flow's final report)         setup at SS / hold at FF
=====================================  ============================================
routed                                 -139.2 ps (TNS -579.5 ps) / -5.8 ps
first ECO round                        -50.5 ps (TNS -6.27 ns) / -25.7 ps
second ECO round                       +18.9 ps / +2.9 ps, met: the rounds stop
=====================================  ============================================

The first round split 52 repeater nets and cloned 8 clock drivers; its detailed route stopped on a pin without
access (DRT-1231) and its retry in a new session, with net980's wires destroyed, routed. Its own figures show the
ECO's blind spot: after the second repair pass it read hold +5.1 ps at FF, and with the extracted wires read again
-17.5 ps (TNS -354.8 ps), which the final report confirmed (-25.7 ps). The second round's repair read hold +1.2 ps
with the extraction read again, and the final report +2.9 ps.

The whole sign-off of this bank is below (`Bank sign-off`_).

Bank sign-off
-------------

A whole sign-off run on this bank (``build/hcs_bank_clean``, GDS by ``make bank-gds``) gives SIGNOFF PASS, 28
checks passed: setup +8.8 ps at SS, hold +5.3 ps at FF, port-register skew 37.5 ps at SS against 47.05, clock slew
47.6 ps at TT against 60, IR drop 0.339% on VDD and 0.381% on VSS, DRC and LVS clean, 28 of 30 and 18 of 20 mutants
caught, 3,127 um2 of cells, 49.3 mW. So ``make all``'s bank, with the ECO script as committed, reaches SIGNOFF PASS
unaided. The run was not recorded (``--record``): the top was built and signed off on the views of the bank of run
r042 (the same route after three rounds with earlier versions of the script), which stays the row in
``runs/signoff.csv``.

Run r043's top at sign-off
--------------------------

``--only drc,lvs`` (the deck on 216 of the die's 1,078 windows):

* lvs passes: the 8 shorts of run r042 are not in run r043's route. The pending lvs row is removed.
* M6.W.3 is gone (the grid's via rows 0.088 um apart, commit ab92edb).
* Two judged rules fail in one place (the sign-off's lines, cut):

  ::

    OPEN  drc          3 of 5 items passed, 1398 s
            fail rule/V7.S.1-2-3: 42 of 'Min. spacing between V7 : 45nm' at (426.17, 65.73) in hcs_top, ...
            fail rule/V7.W.1: 12 of 'Min. width of V7 : 32nm' at (426.17, 65.78) in hcs_top, ...

  V7.S.1-2-3 (42 markers) and V7.W.1 (12) at x 426.2, y 65.7 to 66.0 um, on
  the south bank row's edge. There a spine M3 strap starts (y 65.736 um) under the M8 VDD strap along the row's edge
  (y 64.38 to 65.98), so its stack to M8 has a V7 array clipped to 0.244 um, and that array lies inside the V7
  array of a bank M7 strap that crosses the same M8 strap (x 425.88 to 426.42). A probe over the grid's V7 arrays
  found 36 such places, all on VDD at y 65.736 um, none on VSS.

``--only rtl,equiv``: both pass, so the rtl check no longer fails as it did on run r026d's netlist (six of the
allocator's 81,729 compare points rest on 20,000 random cycles; both compare with scan_en at 0). The pending rtl
row is removed.

``--only routing,timing`` (the bank's views of run r042):

=====================================  ============================================
Check                                  run r043 (run r042)
=====================================  ============================================
routing                                passes (passes)
setup at SS                            -341.3 ps at 3,009 of 56,987 endpoints, -202.1 ns (-382.7 ps, 2,261)
setup at TT                            -93.2 ps at 9 endpoints (-160.1 ps)
output setup at SS                     -85.8 ps at 171 of 1,013 (-116.7 ps at 112)
hold at FF                             -169.2 ps at 1,162 endpoints, -31.2 ns (-73.1 ps at 550)
hold at SS                             -150.8 ps at 527 endpoints (-68.7 ps at 97)
slew at SS                             385 pins over (1,812), worst 582.5 ps at place54368/A
clock slew at TT                       335.1 ps at 640 of 24,168 clock pins (377.4 ps at 604)
port-register skew at SS               200.9 ps against 47.05, 462 of 3,893 over (88.3 ps, 367)
ports with no buffer                   scan_in[104], scan_in[95]
=====================================  ============================================

::

    fail setup/func/SS: -0.34133 ns (at least 0), u_core_ports.g_front[5].u_front.rq_data[46]$_DFF_P_/QN to
         u_bank4/rq_data[366]; 3009 of 56987 endpoints miss, by 202.1 ns in all
    fail hold/func/FF: -0.16922 ns (at least 0), cp5_req_data[7] to
         u_core_ports.g_front[5].u_front.rq_data[7]$_DFF_P_/D; 1162 of 56982 endpoints miss, by 31.16 ns in all
    fail port_skew/func/SS/clk: 0.20095 ns (at most 0.04705), u_core_ports.g_front[5].u_front.rq_data[7]$_DFF_P_/CLK
         at 0.7626, mean 0.5616; 462 of 3893 port registers over

The worst setup path (port front 5's ``rq_data[46]`` into bank 4) and the worst hold path (``cp5_req_data[7]`` into
port front 5's ``rq_data[7]``) both end on port front 5's registers behind its ``out_clk`` gate, which the routed
tree clocks at 762.6 ps at SS against a mean of 561.6 ps.

The routed clock
----------------

Probes (not committed) read every register's clock arrival at SS on run r043's tree three ways: the tree stage's
placement estimate (``4_cts.odb``, clock wires at M5 values), the global route's parasitics (``5_1_grt.odb``) and
the extraction (``6_final.odb`` with ``6_final.spef``). Grouped by the clock net's name, the ungated registers and
the clock gates' subtrees part:

=============================================  =========  ==========  ============  ==========
Registers                                      estimate   global      extracted     routed less
                                                          route                     estimate
=============================================  =========  ==========  ============  ==========
ungated (3,618 on the register tree's leaves)  530.2 ps   551.8 ps    572.0 ps      +41.8 ps
port front 5, ``out_clk`` (92)                 503.4 ps   646.3 ps    722.0 ps      +218.5 ps
port front 4, ``second_clk`` (95)              524.3 ps   628.7 ps    685.6 ps      +161.3 ps
port front 4, ``out_clk`` (92)                 527.8 ps   630.3 ps    688.5 ps      +160.7 ps
bank 2's load buffer, entry 4 (76)             524.9 ps   619.8 ps    678.3 ps      +153.5 ps
all 24,099                                     522.3 ps   n/a         597.2 ps      +74.8 ps
=============================================  =========  ==========  ============  ==========

So most of the routed skew is there at global route already. The gated subtrees' nets detour: port front 5's
``out_clk`` registers stand in a band 171 um long and 16 um tall (x 262 to 433, y 137 to 153 um), at the spine's
north edge under the north banks' pin edges; its root net has an HPWL of 70 um and 206 um of routed wire, and the
leaf ``clknet_3_0__leaf_...out_clk`` (9 pins, 84 um in x) 220 um, of which 81 um on M3 and 49 um on M5. Its global
route guide already runs 50 um south (down to y 89.5 um) and back, around the band's full east-west layers. Over all
3,962 clock nets the routed wire is 163,580 um against 123,903 um of HPWL, 45% of it on M2 and M3.

The banks' clock pins came at 294 to 334 ps at global route and 319 to 372 ps extracted.

On the global route's own timing (597 failing endpoints, -133.7 ps), taking every register's clock to the same
arrival (each bank at its pin plus the view's 219.8 ps of insertion) leaves -118.9 ps on the same endpoints, 344 of
them failing: a clock balanced on the routed wires would take most of the front-to-bank loss (capture less launch
-283.7 ps on average over those 165 endpoints, with the insertion -64 ps), but not the crossbar's own paths into the
port output registers (-109.4 ps at 27.5 ps of skew). This is a reading of the failing paths only: paths that the
skew now helps were not re-timed.

Fix
---

``flow/hcs_top/pdn_cleanup.tcl`` removes, once the grid is built, every V7 array that lies inside a larger V7 array
of the same net (POST_PDN_TCL, and after ``pdngen`` in ``regrid.tcl``); ``make top-pdn-cleanup`` applies it to a
routed database whose grid is older. On run r043's final database it removed the 36 arrays, and a second call none.

``make top-pdn-cleanup PDN_CLEANUP_STAGE=6_final`` on run r043's final database (``build/hcs_top_xb``; the stage
also writes the DEF from which ``make top-gds`` streams the GDS) removed the same 36 arrays, and ``--only drc`` on
the new GDS passes (the same 216 windows; the pending drc row is removed), and ``--only lvs,grid`` on it passes both
checks. A top built from its floorplan now gets the clean grid: ``make top-floorplan`` at this commit
(``build/hcs_top_fp``) logged the removal of the same 36 arrays after ``pdngen``.

Flat timing
-----------

``make flat-timing`` on run r043's routed top (``build/hcs_top_xb``, the sign-off's extraction of
``--only routing,timing``) with the signed-off bank of run r042 and its sign-off extraction, both netlists flat
(``build/checks_phys_r043``):

=====================================  ============================================
Mode and corner                        worst setup / worst hold
=====================================  ============================================
func, SS                               -380.1 ps / -151.9 ps
func, FF                               +25.8 ps / -162.1 ps
shift, SS                              +451.4 ps / -10.6 ps (scan_in[104] into the APB bridge)
shift, FF                              +650.7 ps / -19.8 ps (the packer's fill register)
=====================================  ============================================

Every bank boundary is over its budget in func at both corners (at SS, inputs up to 892.2 ps against 518 and
outputs up to 886.8 ps against 565, output hold down to -202.7 ps), and the banks' scan inputs exceed their
5,000 ps budget in shift (by up to 117.4 ps at SS); the bank alone passes at each corner and mode. The flat worst setup path is
the sign-off's on the bank's views (port front 5's ``rq_data[46]``), here into bank 4's queue register: -380.1 ps
against -341.3 ps.

The top's first ECO round
-------------------------

``make top-eco`` on a copy of run r043's routed top (``build/hcs_top_r043e``), with the ECO script and recipe that
the bank uses. The script's own figures (extracted wires for the nets whose pins it left as they were, the scaled
estimate for the others):

=====================================  ============================================
ECO step                               setup at SS / hold at FF
=====================================  ============================================
before                                 -341.3 ps (TNS -207.1 ns) / -172.1 ps
after the clock and repeater edits     -368.8 ps / -117.0 ps (TNS -163.7 ns)
first pass                             -187.7 ps / -7.2 ps
extracted wires read again             -280.6 ps / -84.0 ps (TNS -50.5 ns)
second pass                            -196.8 ps / -7.2 ps
extracted wires read again             -156.0 ps (TNS -61.2 ns) / -82.2 ps (TNS -34.2 ns)
=====================================  ============================================

The edits: 459 clock buffer inputs over 100 ps of slew at SS (worst 346.4 ps, port front 5's
``head_control[7]``), 200 clock drivers cloned; 1,612 repeater nets split; repair_design inserted 2,290 buffers,
the setup passes 248 buffers and 11,415 resizes, the hold passes 288 hold buffers in the first. As on the bank's
first round, the hold repair's own figure (-7.2 ps) is not what the extraction read again gives (-82.2 ps): the
repair times some nets by their estimate where the extraction reads them otherwise. Which nets carry the difference
was not read; the clock leaves of the front registers that the repair resized are one candidate, not checked.

Then 20,071 nets were to be routed again. The incremental global route (``global_route -end_incremental``, one
thread in the maze router) started at 11:04 and was still running at 14:50, when this record was written; the
detailed route and the finish had not started, so this round has no routed result. The session's end stops it.

Not run
-------

The top's ECO past its incremental global route, so no ECO'd top was routed, finished or signed off; a second ECO
round; ``ir``, ``power`` and the function checks on run r043's top; the hand-off on it; a whole
sign-off run of the top. The bank of this rebuild was not given views or a hand-off, and was not recorded.
