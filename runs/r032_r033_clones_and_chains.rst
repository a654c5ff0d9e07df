Runs r032 and r033: clock clones in the bank's ECO, chains by clock leaf and padded cells at the top
====================================================================================================

The build folder was lost again with the machine, so both levels were rebuilt from the committed
flow: the bank (run r033) on CPUs 0 to 7 with eight threads, the top (run r032) on CPUs 8 to 14
with seven. Run r031's bank missed three sign-off checks (``runs/r030_r031_rebuild.rst``); its port
skew and its one slow clock pin were read as the work of the ECO's clock-leaf splits, and the top's
first detailed-route iteration (run r029b) left most of its violations on M2 and M3 under the
spine's cells, with 8,038 hold buffers among them.

Run r033: the bank's ECO clones clock drivers
---------------------------------------------

``make bank-place bank-cts bank-grt bank-route bank-final`` at commit 38a02be repeats run r031 to the
routed bank exactly (the flow's final report: setup -139.2 ps at SS, hold -5.8 ps at FF, as in r028
and r031). A probe on the routed database with the extracted wires of its final report
(``openroad`` on ``5_route_before_eco.odb``, not committed) listed every clock pin over 60 ps of slew
at SS. The worst were queue entries' flops of ports 4 and 7, 163.5 ps at SS, on gated entry clocks
whose level-3 buffer stood 45 um from five of its twelve sinks; the next were ``inject`` (100.7 ps,
60 um from its driver) and ``g_port[1].u_queue.head_egress_match`` (84.9 ps), run r031's late port
register:

.. code-block:: text

   163.5 ps g_port[4].u_queue.g_entry[2].stored[89]$_DFF_P_/CLK  drv clkbuf_3_7_0_..._entry_clk BUFx12 at (58.4, 30.2) um, sink at (85.9, 47.3) um, arrival 302.6 ps
   113.4 ps g_port[7].u_queue.g_entry[2].stored[17]$_DFF_P_/CLK  drv clkbuf_3_4__f_..._entry_clk BUFx8 at (81.2, 21.6) um, sink at (66.6, 18.4) um
   100.7 ps inject$_DFF_P_/CLK                                   drv clkbuf_2_0_0_clk_regs BUFx12 at (45.1, 32.9) um, sink at (17.2, 1.1) um
    84.9 ps g_port[1].u_queue.head_egress_match$_DFF_P_/CLK      drv clkbuf_leaf_19_clk_regs BUFx8 at (79.3, 54.8) um, arrival 312.5 ps

Run r031's ECO gave such sinks a buffer of their own below their driver, one stage more than
their neighbours. A first change (driver one size up) was tried in the first ECO round and
stopped: with the eight drivers upsized the worst pin still read 158.7 ps. The committed ECO
(``flow/hcs_bank/eco.tcl``, commit 9fc6039) moves the slow sinks (over 65 ps at SS) to a clone of
their net's driver, fed from the driver's own input and placed among them, so they keep their
level in the tree. In the first round it cloned eight drivers (1 to 9 sinks each), and the worst
clock pin read 62.5 ps at SS before rerouting; the second round began at 57.9 ps and cloned none.

=============================  ==================  ==================
ECO log figure                 first round         second round
=============================  ==================  ==================
before, setup SS               -129.9 ps           -149.2 ps
before, hold FF                -5.8 ps             -21.8 ps
clock drivers cloned           8                   0
repaired, setup SS             -2.2 ps             +8.7 ps
repaired, hold FF              +5.0 ps             +5.0 ps
nets rerouted                  514                 1,580
=============================  ==================  ==================

The second round's detailed route stopped with DRT-1231 on a scan-enable pin
(``g_port[6].u_queue.g_entry[2].stored[76]/SE``, net ``net3257``) that no edit had touched, as
the sign-off command's notes on closing describe. Destroying that net's wires and routing again
in the same session ended with 545 violations that sixty iterations did not clear (108 shorts,
189 metal spacing, 187 end-of-line keep-out, 58 of them on each supply net); that database was
set aside. The ECO now writes the nets that the router names to an access list and fails, and
``make bank-eco`` runs the round again in a new session, which destroys their wires with the
changed nets' before routing.

The round ran again in a new session with ``net3257`` on the access list (1,581 nets rerouted) and
routed clean: the router's count fell from 6,734 to 0 in its sixth guides-tiles iteration. Then
``make bank-final bank-gds bank-views bank-signoff`` at commit 9fc6039 plus this change. The
flow's final report read setup -145.6 ps at SS and hold +4.2 ps at FF. The sign-off summary line:

::

  SIGNOFF FAIL hcs_bank (not signed off): 24 passed; failed: clocks, electrical; open: slack, record;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults

=============================  ==========================  ==========================
Sign-off figure                run r031 (two rounds)       run r033 (two rounds)
=============================  ==========================  ==========================
port skew at SS (limit 47.05)  75.0 ps, 15 registers over  44.5 ps, none over
port skew at TT / FF           62.9 / 55.0 ps              42.8 / 41.6 ps
clock pin slew at TT (60)      61.1 ps                     48.0 ps
setup at SS                    -8.2 ps, 1 endpoint         -156.5 ps, 51 of 8,330
hold at FF                     +4.1 ps                     +5.3 ps
electrical                     passes                      2 pins over slew, 1 over capacitance
cell area                      3,075 um2                   3,087.3 um2
=============================  ==========================  ==========================

The clocks check now passes every item; it reads as failed only because its pending row no longer
matches a miss, and that row is removed. Setup fails at the request inputs: the worst path enters
at ``rq_data[259]`` through ``hold3699``, an HB4xp67 delay cell that the second round's hold repair
put between the port and its input buffer, and which drives the rerouted wire to it (14.7 fF) at
0.282 ns of slew and 169.6 ps of delay. The electrical misses are another of that round's hold
cells, ``hold4029`` (24.5 fF against 23.04, 0.473 ns of slew at SS), and the scan input that it
drives. Run r031's first round left the same kind of miss at ``rq_data[389]`` (an HB4xp67 of
165 ps), which its second round removed: the ECO times a new cell's wire as if it had none, since
only the wires of the last extraction are annotated, and learns its true load only in the next
round. The ECO's placement estimate of that path (``estimate_parasitics -placement`` alone on the
same database) reads the design at -5.4 ps, so the estimate does not see the detour either. With the estimate made
first and the extraction read over it (the same probe, not committed), the design read -145.6 ps,
the extracted figure: the extracted wires stand wherever both exist, which is one way to give the
ECO's new nets an estimate while keeping the rest extracted; it was not tried in an ECO round.

Third ECO round
~~~~~~~~~~~~~~~

``make bank-eco bank-gds bank-views bank-signoff`` once more on the second round's database. The ECO
log read setup -145.6 ps at SS before (the second round's final report), +10.2 ps after repair,
hold +5.2 ps, 138 nets rerouted, and the route was clean after its sixth stubborn-tiles iteration
(no DRT-1231). The sign-off summary line:

::

  SIGNOFF FAIL hcs_bank (not signed off): 25 passed; failed: electrical; open: slack, record;
  not applicable: frozen, antenna, rebuilt, levels, goals, faults

Electrical now passes every item and reads as failed only because its pending row no longer matches
a miss; that row is removed. Clocks pass (port skew 44.2 ps at SS, 42.5 ps at TT, 41.4 ps at FF;
clock slew 47.9 ps at TT). Setup is -53.3 ps at SS at 210 of 8,330 endpoints (-5.0 ns in all), all
from ``g_port[3].u_queue.head_egress_match`` through ``wire7849``, a BUFx8 repeater with 64 loads,
and an AO222x2 (196 ps) to the register files' write data (``u_lane2.u_mem/wdata_in[31]``, and the
same bit of lanes 0 and 1 and of the metadata file); hold is +5.1 ps at FF. The cell area is
3,087.9 um2. ``make all`` now runs three ECO rounds, as this run was built.

Run r032: the top with chains by clock leaf and padded cells
------------------------------------------------------------

``make top-place check-top-floorplan top-cts top-grt`` at commit 9fc6039, with the bank's views
written from its routed database before the ECO (``build/hcs_bank/views_pre``; the ECO moves no pin
and keeps the outline) and synthesis from the placed bank's view. Two changes, both aimed at the
cells and pins under the spine:

* Every cell is padded by one site on each side in global and detailed placement
  (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``..._DETAIL_PLACEMENT`` = 1).
* Once the tree is built, ``flow/common/scan_restitch.tcl`` orders each chain's flops by clock leaf,
  keeping each chain's flops, ports and out-and-back shape, and removes the buffers that placement
  had put on the old links. Tried first on the bank's repaired tree (not kept there): leaf changes
  along its 8 chains fell from 2,925 to 665 and 2,067 hold buffers were left driving nothing.

The outline is run r029's (die 475.04 x 216.00 um, spine 86.4 um); the top synthesizes to 78,806
cells. The floorplan and scan check passes.

=============================================== ==================== ====================
Figure (flow's own, SS setup, FF hold)          r030                 r032
=============================================== ==================== ====================
Placed setup WNS / TNS                          -115.2 ps / -0.64 ns -95.4 ps / -6.02 ns
Placed hold                                     +0.7 ps              +0.8 ps
Banks' clock pins after the tree                not recorded         315.6-329.9 ps
Top registers' mean clock arrival               not recorded         656.9 ps
Leaf changes along the chains                   not measured         11,564 before, 7,620 after
Scan inputs under zero hold slack before repair not measured         792 before, 588 after
Hold endpoints before repair / buffers inserted not recorded         9,073 / 6,208 (r029: 8,038)
Setup WNS / TNS after the tree and hold repair  -171.5 ps / -75.7 ns -204.5 ps / -77.0 ns
Hold after repair                               -56.0 ps             +8.0 ps
Global route overflow (router total)            0                    0
=============================================== ==================== ====================

Global route (11 min 17 s) used M2 44.6%, M3 49.5%, M4 52.3%, M5 47.4%, M6 47.0% and M7 18.8%
(r030: 42.5, 48.9, 51.3, 46.3, 46.1 and 19.0%). The top's leaves are small, so ordering by leaf
took out only a third of the chains' leaf changes (the bank's: three quarters), and 588 scan inputs
still miss hold before repair; most of the 9,073 hold endpoints are not scan inputs.

The placed top (cells grey, banks blue):

.. image:: images/top_place_r032.png

Run r032: detailed route
------------------------

``make top-route`` with ``DETAILED_ROUTE_END_ITERATION = 1`` (iterations 0 and 1) and
``SKIP_ANTENNA_REPAIR_POST_DRT = 1``, seven threads on CPUs 8 to 14, beside the bank's ECO on CPUs 0
to 7. Iteration 0 took 34 minutes (peak 34.4 GB) and left 75,572 violations (r029b: 77,928);
iteration 1 took 46 minutes (peak 35.2 GB) and left 24,893. At 60% of its work iteration 1 stood at
49,047, against r029b's 53,056 at the same point, so padding and the chains bought little in the
first two iterations; the stage then wrote its database, fill and ``5_route.odb``
(2,419,543 um of wire). The router's table after iteration 1:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      1      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    582      0    497      0     54      0     43      0
   EOL                  0   1025      0    629      0    597      0    138      0     25      0      2
   Metal Spacing      462    498      0    678      0   1471      0    318      0   1800      0      7
   Recheck             16    679      0    444      0     46      0      2      0      1      0      0
   Short                0   1478    120    882     25    769     29    189      3   1663      3      3
   eolKeepOut           0   4060      0   2044      0   2872      0    600      0    129      0      9

M2 (7,741) and M4 (5,755) still carry the most, and M6 (3,617) now keeps as many of its violations
as it had after iteration 0 (4,791), shorts and spacing, which points at its share of the grid's
pads under the M8 straps rather than at cell pins. Where the markers lie was not binned in this
session. The top was not taken to its final stage, GDS or sign-off, and its timing on this route
was not read.

The routed top after iteration 1 (signal wires; supplies hidden):

.. image:: images/top_route_r032.png

What the runs decided
---------------------

* The bank's clocks check is closed by cloning drivers in the ECO: the port skew at SS fell from
  75.0 to 44.5 ps and the worst clock pin at TT from 61.1 to 48.0 ps. The row is removed from the
  pending list.
* An ECO round whose router stops on DRT-1231 is repeated in a new session with the named nets'
  wires destroyed up front, not routed again in the same session.
* The bank's ECO still trades one round's misses for the next: its hold cells are timed without
  their wires until the next extraction. A third round took the bank from -156.5 to -53.3 ps
  and cleared electrical, but moved the miss to the register files' write data.
* Padding and chains by leaf leave the top's first iteration where it was and its second about 8%
  better at the same point; the spine's routing is not solved by them. Two iterations now fit in
  80 minutes, so the next top run can go further in one session.
