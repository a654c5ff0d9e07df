Run r012: the top with the banks hung on its register tree
==========================================================

The top was built at commit 9f83351 (every RTL fix of this series, core-port pins back on every second track) on the
75 um spine, with the routed bank's views, and its clock tree was built with the banks taken off the tree builder and
hung on the register tree afterwards (``flow/common/macro_clock.tcl``, as the bank does with its register files).

After placement the top missed setup by 79.9 ps (TNS -25.1 ns), against -98.2 ps in run r009 and -241.2 ps in
r011, an intermediate placement with the packer-to-walker path that commit 9f83351 removed. The worst paths are now
the core-port outputs, whose last buffer drives about 70 um of M7 over the north row of banks (which has no rows for
repeaters) and the 15 fF port load, and the transmit handler into the thread table::

    u_resp_xbar.g_port[3].u_port.rsp_data[1] (SDFHx1)      68.9
    place38228 (BUFx2), output1472 (BUFx3, 60.9 fF)        187.0  255.9
    cp3_rsp_data[1] (wire over the bank, slew 827 ps)      267.0  522.9   required 443.0   slack -79.9

Without the banks the tree builder still balanced the gated branches against the free ones with 106 delay buffers,
and the top's mean register arrival came to 530 ps. The banks were then hung on one trunk at the centre of their
eight buffers, aimed at 255 ps (the mean register less the bank's own 275 ps). Their pins came out at 335 to 616 ps,
because the trunk and its wires to banks up to 230 um away add 300 ps or more, and the feed search ended on a delay
buffer's net:

==================== ======= ======= ======= ======= ======= ======= ======= =======
Bank                 0       1       2       3       4       5       6       7
==================== ======= ======= ======= ======= ======= ======= ======= =======
Clock pin, ps        396.7   334.5   409.3   460.4   417.9   490.4   616.0   470.5
==================== ======= ======= ======= ======= ======= ======= ======= =======

With their 275 ps inside, the banks' registers would have been 140 to 360 ps behind the top's. Repair after the tree
started from -313 ps and the run was stopped. The flow goes back to the tree builder's own balancing of the banks
(run r009: banks at 310 to 341 ps, top registers at 664 ps). A tree that reaches the banks early and the top's
registers late enough needs its own trunk along the spine, with a tap for each column of banks; it is not built yet.
