Run r045: the top's ECO past its global route, its clock on M5 to M7 at global route, and its drop with feed points
===================================================================================================================

All work ran on run r043's routed top (``build/hcs_top_xb``, commit ab92edb) and the bank views of run r042, at
commit 52a1371 with the changes that commit d4bb83c lands (``flow/common/eco.tcl``, ``flow/common/eco_route.tcl``,
``flow/hcs_top/top.mk``, ``flow/hcs_top/config.mk``). The layout picture is still run r043's
(``runs/images/top_route_r043.png``): no new routed top was finished.

Drop and power with feed points for run r043's grid
---------------------------------------------------

``make top-power-sources`` on run r043's final database wrote 406 VDD and 324 VSS feed points (50 VDD and 36 VSS
bumps, 50 um apart for each rail) into ``signoff/hcs_top.toml``; the last points had been written for run r026d's
grid. ``signoff run signoff/hcs_top.toml --only ir,power`` (``build/signoff_top_r043_ir``)::

    PASS  power        4 of 4 items passed, 371 s
    OPEN  ir           0 of 2 items passed, 737 s
            fail drop/VDD: 3.6899 % (at most 2.5), 25.8 mV at u_bank4 (78.156, 34.248)
            fail drop/VSS: 3.7983 % (at most 2.5), 26.6 mV at place51379 (259.254, 152.28)
    figures: power_mw=474.87

Against run r026d (5.81% and 6.37%), the M8 and M9 straps at 5.4 um a rail (commit 20f7b49) took the drop to 3.69%
and 3.80%, still over the top's 2.5%. Read by 40 x 25 um tiles from the check's voltage files, the worst points are
each bank's own node (3.0 to 3.7% on VDD) and the north half of the spine (y 125 to 153 um: 1.9 to 2.6% on VDD and
2.3 to 3.8% on VSS), where the south half (y 75 to 100 um) reads 0.5 to 0.8%. The analysis draws 474.9 mW over the
0.105 mm2 die (4.5 W/mm2), each bank at the 49.3 mW of its own run. Why the north half of the spine drops four times
as much as the south was not read.

The ECO's global route
----------------------

Run r044's first top ECO round had spent over three and a half hours in ``global_route -end_incremental`` of 20,071
nets. A stack sample of a second try (this run, same script) showed the router in ``FastRouteCore::mazeRouteMSMD``
under ``GlobalRouter::updateDirtyRoutes``, in its overflow iterations. The router takes its overflow iterations and
verbosity when the incremental route is set up (``-start_incremental``), so ``-congestion_iterations`` given at its
end had no effect and the default of 50 stood. Commit d4bb83c gives ``ECO_GRT_ITERATIONS`` at the start: 5 on the top,
50 (the default, unchanged) on the bank.

With 5, legalization, the wires' removal and the end of the incremental route of 17,001 nets took under five
minutes together (the last extraction reading was written at 18:52:26, the database with the guides at 18:57:05),
and left an overflow of 479,129 (189,734 on M2, the largest), which is the detailed router's to clear. The router counts every routed wire
as an obstruction, so the changed nets see far less room than in the stage's own global route, which had none left
after 8 of its 30 iterations.

The first try of this round then ran its detailed route in the ECO's own session, which held about 9 GB, with 7
threads, and the machine stopped it at 42 GB in its first iteration (a probe of the ECO beside it held another 6 GB).
Nothing of the repair had been saved. The ECO now saves the database with its guides (``5_4_eco_grt.odb``), and on
the top (``ECO_ROUTE_IN_SESSION = 0``) ``make top-eco`` routes it in a session of its own (``eco_route.tcl``,
``make top-eco-route``), which held 5.5 GB before routing and about 33 GB in its first iteration.

That detailed route (7 threads) read 326,359 violations at 20% of its first iteration and 542,830 at 30%, after 17
minutes; run r043's full route of the whole top read 20,629 at 30% of its first iteration (78,985 at its end). It
was stopped there, since it
could not end within the session, and the machine went to a new build of the top (run r046). So this round has no
routed result either: the guides that the top's ECO gets from an incremental route with this overflow are not ones
that the detailed router clears in reasonable time. A round whose changes are this many (11,415 resizes and over
2,000 new cells in run r044's round, 17,001 nets to route) is close to a new route of the spine.

ECO figures
-----------

The ECO's own figures on this round (``build/hcs_top_r043f``; the extracted wires for the nets whose pins it left as
they were, the scaled estimate for the others):

=====================================  ============================================
ECO step                               setup at SS / hold at FF
=====================================  ============================================
before                                 -341.3 ps / -172.1 ps
after the clock and repeater edits     -368.8 ps / -117.0 ps
first setup repair                     -187.7 ps / -113.2 ps
extraction read again                  -280.6 ps / -117.0 ps
first hold repair                      -280.6 ps / -7.2 ps
extraction read again                  -280.6 ps / -72.8 ps (TNS -44.9 ns)
second setup repair                    -196.8 ps / -72.8 ps
extraction read again                  -156.0 ps / -72.8 ps
second hold repair                     -156.0 ps / -7.2 ps
extraction read again                  -156.0 ps (TNS -61.2 ns) / -72.8 ps (TNS -30.9 ns)
=====================================  ============================================

Each reading of the extraction now comes over a new estimate of every net (commit d4bb83c), and also between the
setup and hold repairs. Run r044's round, which read it over the old estimate and only after each hold repair, ended
at -156.0 ps and -82.2 ps (TNS -34.2 ns).

The repairs and the extraction still disagree, and in the same way for setup and hold: after each setup repair the
ECO's own figure is worse than the extraction read again (-196.8 against -156.0 ps), after each hold repair better
(-7.2 against -72.8 ps). At its start each hold repair already reads worse than the reading just before it (-152.3 ps over 4,906
endpoints against -117.0 ps; in the second pass -94.8 against -72.8 ps), and the first ended at -7.2 ps (TNS
-11.6 ns, from -184.9 ns at its start) with 297 hold buffers and 44 resizes, too few edits for the TNS it removed. Both signs
fit capture clocks that the repair times earlier than the extraction does, as it would if it estimated the clock
nets of the registers that it edits (the gated subtrees' routed clocks are up to 220 ps later than the estimate, run
r044). The worst path after the reading (bank 0's ``rr_tag[1]`` into the load buffer's ``stored_data[1]``, -72.8 ps)
is captured at 388.1 ps. Two probes on a copy of run r043's route (``build/hcs_top_r043g``, not committed) ruled out
two other causes: the hold repair alone, on the extraction, begins from the extraction's figure (-172.1 ps), with or
without ``read_spef -reduce``; and with ``-reduce`` in every reading, the first hold repair ended at +5.0 ps by its
own figure and the extraction read again still gave -72.8 ps. Which nets the repair re-estimates was not read.

Clock nets on M5 to M7
----------------------

Run r043's tree (``4_cts.odb``) routed globally again with ``MIN_CLK_ROUTING_LAYER = M5`` (``build/hcs_top_clkm5``,
the stage's own settings otherwise), and read with the global route's parasitics against run r043's own global
route:

=====================================  =====================  =====================
Global route of run r043's tree        clock on M4 to M7      clock on M5 to M7
=====================================  =====================  =====================
overflow                               0 (8 iterations)       0 (9 iterations)
setup at SS                            -133.7 ps, -14.1 ns    -100.2 ps, -22.0 ns
failing setup endpoints                597                    743
hold at FF                             -130.5 ps, -18.5 ns    -87.8 ps, -12.8 ns
latest register clock at SS            727.0 ps               650.8 ps
port front 5, ``out_clk`` (92 regs)    646.3 ps               563.0 ps
port front 4, ``second_clk`` (95)      628.7 ps               577.9 ps
ungated registers (3,618)              551.8 ps               554.0 ps
banks' clock pins                      294 to 334 ps          305 to 328 ps
=====================================  =====================  =====================

The gated subtrees come closer to the tree's estimate (which takes M5 values for clock wires) and the worst setup
and hold paths gain 33 and 43 ps; more endpoints fail setup, by more in all. Commit d4bb83c sets M5 for the next
build. No detailed route has been made with it: its via stacks to 24,000 clock pins may cost the detailed router.

Not run
-------

The whole sign-off of the top, flat timing, the hand-off and the function checks on any new database; a detailed
route with clock nets on M5 to M7; the bank's ECO with the script of commit d4bb83c (its signed-off rounds ran with
the script of commit 5ef3f26 or earlier, which read the extraction over the old estimate and only after each hold
repair).
