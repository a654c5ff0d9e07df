Run r014: the top from placement with every fix of this series
==============================================================

The top was placed again at commit d4a04a8: every RTL fix of this series, core-port pins on every second track,
channels of 11.81 um, and the reset inputs timed without the latency-free bound. Its die is 468.4 x 213.3 um with a
75 um spine. The clock tree uses the builder's own balancing of the banks.

After placement setup missed by 79.9 ps (TNS -12.7 ns, against -25.1 ns in run r012) and hold by 12.1 ps at FF, with
ideal clocks. The worst paths:

========================================================================== ==========
Path                                                                       Slack
========================================================================== ==========
``scan_in[57]`` to ``u_bank7`` (south pin to the far bank's scan input)    -79.9 ps
side queue ``second_valid`` to the transmit handler's ``tt_thread``         -71.4 ps
side queue ``sr_valid`` to a port's ``rsp_data``                            -70.0 ps
========================================================================== ==========

The tree builder inserted 209 delay buffers. The banks' clock pins came out at 300 to 339 ps and the top's mean
register at 651 ps. Repair after the tree started at -210 ps, on the scan inputs of the far banks
(``u_bank7/scan_in[1]``), which the flow's own mode times against the 470 ps port budget at 941 ps. The run was left
in repair when the session's work was recorded; global routing was not reached in this run.
