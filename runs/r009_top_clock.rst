Run r009: the top on the outline sized for final cells, and its first clock tree
================================================================================

The top was built at commit f05a6cf (the RTL of 02052ef) with the views of the routed bank (run r007, before its ECO), on the
outline that the floorplan now sizes for the final cells of both levels at 53%: 468.8 x 213.3 um with a 75 um spine.
Run r010 repeated the placement with the core-port pins spread over every fourth M7 track (the floorplan change of
commit e3e203e, reverted in 2d2f32b).

=============================== ================== ========== ======================================
Run                             Placed WNS / TNS   Overflow   Worst placed path
=============================== ================== ========== ======================================
r009, 75 um spine               -98.2 / -30.2 ns   not run    crossbar, port 2 pick to port 6 data
r010, core-port pins spread     -141.0 / -34.6 ns  107,130    crossbar, port 2 pick to port 0 data
=============================== ================== ========== ======================================

Spreading the pins hardly changed the overflow (110,996 with an 80 um spine in run r008b) and lengthened the paths to
the port fronts, so the pins went back to every second track. The congestion is in the spine's middle 230 um, where
the port fronts and the crossbar sit.

The worst placed path in both runs starts at one port's registered primary pick, runs through the OR of all ports'
picks across the spine into another port's alternate grant, and fans out to its 77-bit response mux:

::

    u_resp_xbar.g_port[2].u_port.primary_pick_held[4] (SDFHx1)            71.2   71.2
    ... pick and grant logic, 4 buffers (fanout 43)                        587.5  658.7
    _103836_ (OA222x2), _103838_ (OA211x2), 3 more stages                  320.5  979.2
    u_resp_xbar.g_port[6].u_port.rsp_data[5]/D    required 881.0          slack -98.2

Commit 1cd562b registers the picked set a cycle ahead, which takes the OR and the crossing off that path.

The clock tree builder treated the eight banks as macros with 207 to 284 ps of insertion (from their views) and put
them on one tree with the 270 clock gates. The banks' clock pins came out at 310 to 341 ps, and the builder then
balanced the registers to them with 204 delay buffers, which put the top's mean register at 664 ps (up to 716 ps).
Repair after the tree started from -274 ps and was stopped. Commit e3e203e takes the banks' clock pins off the tree
builder and hangs them afterwards on the register tree, at a tap that leads the top's mean register by the bank's
own mean register arrival (275 ps), as the bank does with its register files. Routing was not attempted.
