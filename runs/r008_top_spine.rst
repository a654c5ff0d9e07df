Run r008: the top's spine after the data gather
===============================================

The top was placed and probed at global route twice, with the RTL of commits 102e14d (r008a: egress read data
gathered in two halves; the port-front and allocator changes of commit e79135c were being written in the same tree
and may be in part of it) and 02052ef (r008b: port-front, allocator, packer and crossbar timing fixes as well), and
with the views of the placed bank. Probes stop global routing after two congestion passes; they judge the placement.

========================================= ========== ============ ================= ============================
Placement                                 Spine      Utilization  Placed WNS / TNS  Global-route overflow
========================================= ========== ============ ================= ============================
r005 F3 (before the gather)               51 um      52.9%        -111.1 / -4.2 ns  421,403
r008a, synthesized areas at 53%           50 um      52.6%        -47.6 / -6.3 ns   454,315
r008b, grown outline                      80 um      39.1%        -121.7 / -40.3 ns 110,996
========================================= ========== ============ ================= ============================

Utilization in this table is the floorplan's own figure, from synthesized areas. The project's utilization script
reads 66.7% on the r005 placement with the routed bank, because scan, the clock tree and repair grew the bank's cells
by 42% from synthesis (2,139 to 3,049 um2).

The gather took about 1,100 ``rd_`` wires out of the middle of the spine, but the overflow did not fall: the 50 um
spine is saturated along its whole length (``runs/images/top_congestion_r008a.png``), with M2, M4 and M6 at 94%, 87%
and 78% of their capacity. With an 80 um spine the average usage falls to 41% to 53% per layer, and what remains is
a hot spot left of the middle, where the port fronts and the response crossbar sit
(``runs/images/top_congestion_r008b.png``); most of it is now on the upright layers M3, M5 and M7. The larger die
lengthens the spine's paths, and placed WNS fell from -47.6 to -121.7 ps.

A generic-gate count of the top by module (Yosys, hierarchy kept) puts 33% of its logic in the staging buffer (40
entries of 271 bits) and 40% in the response crossbar (16 buffers of 5 entries, 8 port selections of 16 sources by
77 bits). Of the 23,463 flip-flops, 11,063 are staging's.

Fix that followed: the floorplan now sizes the outline for the final cells of both levels at 53% (the routed bank's
own area, and the top's synthesized area grown as the bank's grew), which gives a 75 um spine (run r009). The
remaining congestion and the cell count need the top's logic to shrink; the change proposed for that keeps segment
data in the banks' SRAMs until the packer fetches it, and is under review. Detailed routing was not attempted.
