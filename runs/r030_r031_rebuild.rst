Runs r030 and r031: both levels rebuilt from the committed flow
================================================================

The build folder was lost with the machine, so both levels were rebuilt from commit c0b0fd0
(flow and RTL as at 6477b52), the bank first, on CPUs 0 to 7 with eight threads, then the top on
CPUs 8 to 14 with seven threads, with the routed bank's views.

Run r031: the bank at 0.65 target density
-----------------------------------------

``make bank-place bank-cts bank-grt bank-route bank-final bank-eco bank-gds bank-views``, then
``make bank-signoff``, then a second ECO round (``make bank-eco bank-gds bank-views
bank-signoff``). Figures from the ECO log, the flow's final report and the sign-off command:

=============================  ==================  ==================
Figure                         first ECO round     second ECO round
=============================  ==================  ==================
ECO before, setup SS           -129.9 ps           -126.2 ps
ECO repaired, setup SS         +16.4 ps            +7.3 ps
ECO repaired, hold FF          +5.0 ps             -25.0 ps
nets rerouted                  399                 473
flow final report, setup SS    -126.2 ps           not read
sign-off setup (SS)            -115.0 ps           -8.2 ps
sign-off hold (FF)             -7.9 ps             +4.1 ps
sign-off slew (electrical)     2 pins over         passes
sign-off clocks                fails               fails
sign-off drc, lvs, equiv       pass                pass
=============================  ==================  ==================

After the first round the worst sign-off path ran from a queue entry's flop to ``scan_out[0]``
through ``wire7664``, an HB1xp67 repeater driving 22.4 fF at 0.428 ns of slew; the next ones came
from ``rq_data[389]`` through a hold buffer (HB4xp67, 165 ps at SS) inserted on the input. The
second round's repair removed both. It left one setup miss of 8.2 ps (``er_index[0]`` to
``g_port[1].u_queue.head_egress_match``), and the clocks check fails on port skew (75.0 ps at SS
against 47.05 at 15 of 3,468 port registers; ``g_port[1].u_queue.head_egress_match`` clocked at
310 ps against a mean of 235) and on one clock pin at 61.1 ps of slew at TT against 60. The late
port registers sit behind the ECO's clock-leaf splits; that cause is read from the registers'
names and arrivals, not yet traced pin by pin. The record check fails because ``runs/signoff.csv``
still holds the 0.57 bank's areas. The sign-off summary line of the second round:

::

  SIGNOFF FAIL hcs_bank (not signed off): 24 passed; failed: clocks, electrical, record; open: slack;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults

``electrical`` fails there only because its pending row no longer matched a miss; that row is
removed.

Run r030: the top on the first-round bank views
-----------------------------------------------

``make top-place check-top-floorplan top-cts top-grt`` with the views written from the bank
after its first ECO round. Stage times from the flow's logs: global placement 482 s, detailed
placement 215 s, tree 446 s, global route 732 s (the router's own time 6 min 42 s).

=============================  ==================
Figure                         r030
=============================  ==================
placed, setup SS               -115.2 ps, TNS -643.1 ps
placed, hold FF                +0.7 ps
tree and hold repair, setup    -171.5 ps, TNS -75.7 ns
tree and hold repair, hold FF  -56.0 ps, TNS -357.9 ps
global route overflow          0 (router total)
global route wire length       2,632,978 um, 104,246 nets
=============================  ==================

Global route usage by layer: M2 42.5%, M3 48.9%, M4 51.3%, M5 46.3%, M6 46.1%, M7 19.0%. This is
the first top from the committed flow (M3 grid straps from the floorplan) that reaches global
route with no overflow in its first pass set. Detailed routing, the top's GDS and its sign-off
were not run in this session; no layout picture was made of r030.

What the runs decided
---------------------

The bank's second ECO round is kept as part of the bank's build (its repair took sign-off setup
from -115.0 to -8.2 ps and cleared the slew misses). The top's flow reaches a global route with no
overflow from a clean build, so the next top run goes on to detailed routing.
