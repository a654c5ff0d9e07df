Run r046: the top rebuilt to global route at commit d4bb83c
===========================================================

``make top-place top-cts top-grt`` from synthesis at commit d4bb83c (clock nets on M5 to M7, the grid's V7 cleanup
of commit a9cec13), on the views of the bank of run r042, 7 threads (``build/hcs_top_r046``). It is the first build of
the top since run r043 (commit ab92edb). No picture was taken: the run stops at global route.

=====================================  =====================  =====================
Stage (setup at SS / hold at FF)       run r043 (ab92edb)     run r046 (d4bb83c)
=====================================  =====================  =====================
detailed placement                     -184.5 ps, -28.4 ns    -470.2 ps, -77.1 ns
after the tree and its repair          -82.2 ps, -24.6 ns     -249.5 ps, -185.8 ns
                                       / +13.5 ps             / +5.9 ps
global route (its parasitics)          -133.7 ps, -14.1 ns,   -185.1 ps, -91.9 ns,
                                       597 endpoints          1,625 endpoints
                                       / -130.5 ps            / -43.6 ps
global-route overflow                  0 (8 iterations)       0 (5 iterations)
clock at global route: ungated,        551.8 / 562.9 /        590.0 / 611.3 /
gated mean, latest register            727.0 ps               726.0 ps
banks' clock pins at global route      294 to 334 ps          334 to 368 ps
=====================================  =====================  =====================

The new build is worse from placement on. Its worst placed path runs from side queue 7's ``second_valid`` to port
front 7's ``head[35]`` (-470.2 ps, nine placement buffers on the way), and the tree's setup repair stopped at
-249.5 ps on port front 7's ``head_tag``, after 380 s (run r043's took 3,023 s). Read by unit (cell centroids of the
placed database), side queue 7 stands at x 186 um in both builds while port front 7 stands at x 400 um, so that path
crosses about 214 um of the spine in both; in run r046 port front 7's cells spread further north (y 166.1 um, sd
28.0, against 153.0 and 14.4). A second build at the same commit with the clock nets left on M4 to M7 for the
floorplan and placement (stopped after placement) gave the same placement to the figure (-470.2 ps, TNS -77.1 ns):
the clock layers do not reach the placer, and the placer gives the same result twice. Against run r043, the
synthesized netlists are the same byte for byte, and the floorplans (``2_floorplan.odb``) and the placements before
the global placer's run have the same die, banks, pins, rows, cells and blockages; they differ only in 36 VDD vias,
the V7 arrays that the grid's cleanup removes (31,405 against 31,441 VDD via shapes). The routability-driven global
placer routes with the grid's shapes as obstructions, so these change its route on M7 in a few gcells; that this
is enough to move the placement this far is inferred from that, not traced through the placer's iterations (run
r043's placer reverted to an earlier snapshot on divergence, run r046's did not).

Clock nets on M5 to M7 gave run r043's tree an earlier latest clock (run r045); on this build's own tree the latest
register is clocked as late as run r043's (726.0 ps) and the whole tree about 40 ps later.

Not run
-------

The detailed route of this build (about three and a half hours, more than the session had left), and so every later
stage and check.
