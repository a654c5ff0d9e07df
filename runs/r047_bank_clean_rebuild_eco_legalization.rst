Run r047: the bank from a clean checkout stops on DPL-0036 in its fourth ECO round
==================================================================================

``make bank-place bank-cts bank-grt bank-route bank-final bank-eco-rounds`` ran on a clean checkout of commit
6c400d5 with 8 threads (``BANK_CPUS=0-7``), in a new build folder. The picture is the bank after its fourth ECO
round (``runs/images/bank_route_r047.png``).

The route equals run r044's: the flow's final report reads setup -139.2 ps at SS (TNS -579.5 ps) and hold -5.8 ps
at FF. The ECO rounds ran with the committed script:

=====================================  =====================================  ==========================
Bank (the flow's final report)         setup at SS / hold at FF               ECO's own reading at its end
=====================================  =====================================  ==========================
routed                                 -139.2 ps (TNS -579.5 ps) / -5.8 ps
first ECO round                        -46.0 ps (TNS -2.76 ns) / -23.6 ps     +26.3 / -17.5 ps
second ECO round                       -15.1 ps (TNS -118.2 ps) / +3.1 ps     +7.8 / +1.5 ps
third ECO round                        -21.7 ps (TNS -346.7 ps) / +4.8 ps     -7.0 / +4.7 ps
fourth ECO round                       stopped, DPL-0036                      +40.1 / +2.0 ps
=====================================  =====================================  ==========================

The first round's detailed route stopped on a pin without access (DRT-1231, ``ingress_data[43]$_DFF_P_/D``) and
its retry in a new session, with net980's wires destroyed, routed. The fourth round stopped in the legalization of
its 150 new and resized cells, as reported from two other machines on the same commit::

    Diamond Move Failure:              7
    Rip-up and replace Failure:        7
    Total Placement Failures:          7
    [INFO DPL-0034] Detailed placement failed on the following 7 instances:
    [INFO DPL-0035]  clone8450
    ...
    [ERROR DPL-0036] Detailed placement failed.
    Error: eco.tcl, 475 DPL-0036

The ECO locks the 20,680 cells that the repair left as they were, so that their nets keep their routes. Seven
cells (six clones of the setup repair and one split clone) found no site among them. Run r044's rebuild met timing
after two rounds and never reached a round with this many clones.

Fix
---

The legalization now frees the locked cells within 3 um of a new or resized cell when it fails, and tries again,
and frees every cell after a second failure (commit f30ff06). Continued from the third round's database, the fourth
round freed 9,194 locked cells and legalized all 9,344 movers (79.7 um of displacement in all, at most 3.1 um),
rerouted 347 nets and routed. The fifth round needed the same step (12 failures, 7,301 cells freed) and was stopped
in its detailed route for the sign-off below. A second copy of the same clean build, run with the fixed script
from the first round on cores 7 to 14, gave the same figures up to the same step (9,194 cells freed) and was
stopped there.

The rounds' judge
-----------------

After the fourth round the flow's final report reads setup -44.3 ps at SS (TNS -1.64 ns), hold +5.3 ps at FF. Its
failing paths all start at ``scan_en``: the flow's own mode leaves scan enable free and the bank's constraints time
it at the 941 ps clock, after the 518 ps input budget, which no sign-off mode does (func holds it low, shift runs at
10 ns; the top's constraints give it a multicycle of 10 in that mode). The same database read in each sign-off mode,
one mode per session (``flow/common/mode_report.tcl``, the flow's extraction, no derate):

=====  ========================  =======================
Mode   setup at SS               hold at FF
=====  ========================  =======================
func   +31.9 ps                  +6.4 ps
shift  +4,592.3 ps               +7.4 ps
=====  ========================  =======================

The rounds now stop on these figures (``make bank-mode-timing``, then ``scripts/timing_met.py`` on both mode
reports). Read together in one session, the shift mode after func read -5,579.3 ps, so each mode has a session of
its own. ``timing_met.py`` was run on three bad inputs: a func report with its setup line set to -1.0 ps (exit 1,
not met), the func report alone (exit 2, no shift lines), and the flow's own final report (exit 2, no mode
lines).

Sign-off
--------

A whole sign-off run on the fourth round's database (``make bank-gds bank-signoff``, 8 threads, 490 s) gives::

    SIGNOFF PASS hcs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +32.7 ps at SS and hold +6.4 ps at FF over 17,456 endpoints, port-register skew 34.5 ps at SS against 47.05,
clock slew 47.4 ps at TT against 60, IR drop 0.34% on VDD and 0.38% on VSS, DRC and LVS clean, 28 of 30 and 18 of
20 mutants caught, 3,173.8 um2 of cells, 49.3 mW. The run was not recorded (``--record``): the top was built on the
views of run r042's bank, which stays the row in ``runs/signoff.csv``.

The third round's database
--------------------------

By the new judge the third round's database already meets: func setup +31.4 ps at SS and hold +6.3 ps at FF,
shift +4,595.4 and +7.6 ps. Its flow-mode miss (-21.7 ps) is on scan_en paths too, and so, by the clock gate's
``SE`` pin at the head of the third round's repair, is the second round's (-15.1 ps). A whole sign-off run on the
third round's database gives SIGNOFF PASS, 28 checks: setup +31.4 ps at SS, hold +6.3 ps at FF, port-register skew
34.6 ps, clock slew 47.2 ps at TT, IR drop 0.34% and 0.38%, 28 of 30 and 18 of 20 mutants, 3,151.3 um2 of cells,
49.3 mW. Not recorded either.

Not run
-------

The whole ``make signoff`` from a clean checkout with the current flow was not run. With the new judge a clean
build stops after the second or the third round; the second round's database was not kept, so the bank that such a
build gives has not been signed off. The fifth round (old judge) was stopped in its detailed route and not read.
