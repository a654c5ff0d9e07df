Run r013: the top's tree with the banks balanced as macros
==========================================================

The placement of run r012 (commit 9f83351) was taken through the clock tree again with the tree builder's own
balancing of the banks (commit 18d6ae0). The builder inserted 206 delay buffers. The banks' clock pins came out at
324 to 359 ps and the top's mean register at 672 ps, 23,479 registers:

==================== ======= ======= ======= ======= ======= ======= ======= =======
Bank                 0       1       2       3       4       5       6       7
==================== ======= ======= ======= ======= ======= ======= ======= =======
Clock pin, ps        333.7   335.9   329.5   359.2   334.5   334.5   323.9   327.3
==================== ======= ======= ======= ======= ======= ======= ======= =======

With the banks' own 207 to 284 ps inside, their registers sit within about 60 ps of the top's. Repair after the tree
stayed at -314.6 ps on the core reset's first synchronizer flop for 690 iterations and the run was stopped. The
reset ports were bounded by ``set_max_delay -ignore_clock_latency`` while their input delay counts from the mean
register arrival, so the bound saw the 672 ps of latency on the launch side only. The bound now keeps clock
latency on both sides, since the sign-off command wants an asynchronous input with its hold check cut to carry a
bound. Global routing was not reached.
