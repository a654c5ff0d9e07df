Run r048: the bank from a clean build stops after its second ECO round and signs off
=====================================================================================

``make bank-eco-rounds`` ran with commit ce6ae5b on a copy of run r047's routed bank (its clean build of commit
6c400d5 through ``make bank-final``; the stages up to there read the same files at ce6ae5b, apart from comments),
with 8 threads on cores 8 to 14, then ``make bank-gds`` and ``make bank-signoff``. The picture is the bank after
its second round (``runs/images/bank_route_r048.png``).

The rounds, each read in the flow's own mode (its final report) and in each sign-off mode, one mode per session
(``make bank-mode-timing``; setup at SS, hold at FF):

====================  ===========================  =====================  ======================  ===============
Bank                  flow's own mode              func                   shift                   ECO's reading
====================  ===========================  =====================  ======================  ===============
routed                -139.2 ps / -5.8 ps          not read               not read
first ECO round       -46.0 ps (TNS -2.75 ns) /    -49.1 ps (TNS -2.80    +4,511.5 ps / +6.7 ps   +26.3 / -17.5
                      -23.6 ps                     ns) / -15.2 ps                                 ps
second ECO round      -15.1 ps (TNS -118.2 ps) /   +7.0 ps / +6.0 ps      +4,578.3 ps / +7.7 ps   +7.8 / +1.5 ps
                      +3.1 ps
====================  ===========================  =====================  ======================  ===============

The flow's figures equal run r047's for the same two rounds. The first round's detailed route stopped on a pin
without access (DRT-1231, ``ingress_data[43]$_DFF_P_/D``), as in run r047, and its retry in a new session, with
net980's wires destroyed, routed (80 minutes for the round). The second round took 51 minutes; neither needed the
legalization's fallback (19,632 and 20,170 cells locked). After the second round both sign-off modes meet, so the
rounds stop there: this is the bank that ``make`` gives from a clean checkout.

Sign-off
--------

A whole sign-off run on the second round's database (8 threads, 549 s) gives::

    SIGNOFF PASS hcs_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +7.0 ps at SS (``g_port[0].u_queue.head_egress_match`` into ``u_lane2.u_mem/wdata_in[23]``, a path that the
sign-off marks as an estimate, since the register file's timing view is typical only), hold +6.0 ps at FF (a scan
link), output setup +90.7 ps, port-register skew 34.6 ps at SS against 47.05, clock slew 47.6 ps at TT against 60,
worst slew 303.9 ps at SS against 320, IR drop 0.34% on VDD and 0.38% on VSS, DRC and LVS clean, 28 of 30 and 18 of
20 mutants caught, 3,125.8 um2 of cells, 49.2 mW over 17,456 endpoints. ``make scan-shift-bank`` on its netlist:
8 chains of 474 to 475 flops, all shifted. A second whole run with ``--record`` (SIGNOFF PASS, 27 checks; the record check does
not apply to a recording run) wrote the same figures to ``runs/signoff.csv`` in place of run r042's bank.

The whole command
-----------------

``make signoff`` now builds and signs off the bank before it builds the top (commit 14ffb58). It ran on a clean
clone of that commit in a new build folder, with the bank on cores 0 to 7 (8 threads) and the top on cores 0 to 6
(7 threads). The four-state simulation passed (23 control outputs known for 256 cycles). The bank's build repeated
the figures above: synthesis to the routed bank in about 75 minutes, the first ECO round (with the same DRT-1231 retry)
not met at func -49.1 / -15.2 ps, the second met at func +7.0 / +6.0 ps, after which the rounds stopped. Its final
netlist and DEF are the same byte for byte as the database signed off above, and its SPEF differs only in its date
line; 1,038 bytes of the GDS differ, which were not read. Its sign-off::

    SIGNOFF PASS hcs_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

with the same figures (setup +6.988 ps, hold +6.044 ps, 3,125.8 um2, 49.249 mW) and the record check passed against
the committed ``runs/signoff.csv``. The lock check does not apply in that clone, whose folder has no lock beside
it; it passes in the project's own checkout. The scan shift simulation passed (8 chains of 474 to 475 flops). The
top's build then started; it takes about six hours here, was not read to its end in this run, and its sign-off
fails on the items that ``signoff/pending`` lists, so the command exits non-zero.

The ECO's reread view
---------------------

The ECO's own reading after each hold repair (+5.1 ps) and after it reads the extraction again (-17.5 ps) differ in
every round. A probe (the committed ECO script up to its first pass, with reports added, on a copy of the routed
bank, 8 threads) read the worst hold path after the reread, ``ingress_data[220]`` through ``_16612_`` into
``u_lane3.u_mem/wdata_in[28]``, at each step. Its first net, ``_03467_`` (the flop's output, 33 um from the flop to
its functional loads), carries 7.63 fF of extracted wire until the hold repair puts a buffer on its scan branch;
the repair's view then holds 7.18 fF of estimated wire and the path +7.0 ps, and after the reread the net has 0.00
fF of wire and the path -17.5 ps. The reread estimates every net and then reads the extraction for the unchanged
ones, and that read left this changed net with no wire at all; the other 701 changed and new nets of the first
pass were not read one by one. Where they are alike, the ECO's reread figures, and the repair passes that start
from them, time those nets without wires. A second probe wrote the estimate to a SPEF of its own (``estimate_parasitics -placement -spef_file``, in fF and
kohm) and read one file per reread: the extraction for the unchanged nets and the estimate, converted to the
extraction's pF and ohm, for the changed and new ones (188 nets at the first read, 459 after the first pass).
Read that way, the first pass compares as follows:

=========================  ================================  ================================
ECO step (first pass)      committed script                  estimate merged into the read
=========================  ================================  ================================
after the clock edits      -76.1 ps / -22.1 ps               -55.6 ps / -4.0 ps
setup repair, reread       -2.0 ps / -22.1 ps                -0.8 ps / -4.0 ps
hold repair                366 endpoints, 36 buffers         135 endpoints, 108 buffers
after the hold repair      -2.0 ps / +5.1 ps                 -0.8 ps / +5.1 ps
reread                     -2.0 ps / -17.5 ps                -0.8 ps / +5.1 ps
=========================  ================================  ================================

(setup at SS / hold at FF, the ECO's own reading). With the estimate in the read, the hold repair's reading and
the reread's agree. The setup repair's own reading still differs from the reread that follows it (+29.9 ps against
-0.8 ps in the second probe), which was not read further. Neither probe went past the first pass or was routed,
and the script was not changed in this run: a change to it changes the bank that ``make`` gives, which then needs
a new build and sign-off.

