Run r007: third bank run and its timing ECO
===========================================

The bank was run again from synthesis with the RTL of commit 2aff33f, on 8 threads: its ingress register now loads
every cycle without a clock gate, and clock leaves span at most 20 um (``CTS_CLUSTER_DIAMETER``). After routing, a
timing ECO on the routed database (``make bank-eco``, ``flow/hcs_bank/eco.tcl``) repaired the last setup misses.
Picture: ``runs/images/bank_route_r007.png``.

=========================== ===================================== =====================================
Stage                       r006 (setup at SS / hold at FF)       r007 (setup at SS / hold at FF)
=========================== ===================================== =====================================
Placement                   +42.4 ps / -11.0 ps                   +44.2 ps / -11.4 ps
Clock tree                  +19.5 ps / +8.8 ps                    +23.5 ps / +9.8 ps
Global route, after repair  -4.7 ps / +1.6 ps, 0 overflow         +16.0 ps / +10.0 ps, 0 overflow
Detailed route              0 DRC markers, 54 min                 0 DRC markers, 50 min
Final, extracted            -8.5 ps / +1.2 ps                     -52.1 ps (44 endpoints) / +6.6 ps
After the first ECO         none                                  +7.0 ps / +5.5 ps, 0 DRC markers
After the second ECO        none                                  +10.6 ps / +7.2 ps, 0 DRC markers
Cells, cell area            20,201, 3,049 um2                     19,527, 2,984 um2
=========================== ===================================== =====================================

Removing the gate from the ingress register took away the 45 ps late branch, and hold at FF rose from +1.2 to +5.5 ps
after the ECO, near the 4 to 6 ps that flat timing is expected to take from a block.

The routed bank first missed setup on 41 register-file write-data pins and 3 scan-enable pins that only the flow's
own mode times. The worst path ran from a queue's read pointer (fanout 27) through the write merge into the meta
SRAM, and the register files' write clocks arrived 245 to 252 ps after the source against 298 ps at the launching
register::

    g_port[6].u_queue.read_pointer[1]/QN (SDFHx3)          clock 297.9   128.7   426.7
    place2695 (BUFx5, fanout 53)                                          74.0   644.9
    _17669_ (AO32x1)                                                     167.7   812.6
    u_meta.u_mem/wdata_in[2]    required 1102.7 (wclk 223.7 + 941 - 28 + 16 - 50)   slack -52.1

The ECO read the extracted parasitics of the routed bank, resized 12 cells (5 up, 7 to a faster threshold), found no
hold miss, destroyed the wires of the 36 nets whose pins changed, and routed again from the stored guides. The
router went over the whole bank in six passes (869, 312, 298, ..., 0 markers), about 40 minutes. The final stage was
then run again on the patched database.

The whole sign-off after the first ECO passed every check but one: five flops of one clock leaf, about 30 um from
the rest, had 64.5 ps of clock slew at TT against 60 ps (78.5 ps at SS). A second ECO round, the same script with
a step that gives sinks above 70 ps at SS a buffer of their own, split that leaf (``clock_split_0``, BUFx4 at the
five sinks' centre), repaired setup to +10.5 ps, rerouted 39 nets in five passes and ran the final stage again.

Whole sign-off of the final database (``signoff run signoff/hcs_bank.toml``, figures written to ``runs/signoff.csv`` by
``--record``):

================================ ==================
Figure                           Value
================================ ==================
Setup slack, SS / TT / FF        +10.6 / +123 / +182 ps
Hold slack, SS / TT / FF         +26.9 / +14.5 / +7.2 ps
Clock skew, port skew            75.9 ps, 39.0 ps
Power (workload, TT)             48.9 mW (41.8 mW in the register files)
IR drop                          0.380% (limit 0.5%)
Cells, utilization               19,527, 71.5%
Coverage, lines and branches     100%, 100%
Mutants caught                   93%, 90% of control mutants
================================ ==================

Every check passed. The two rows that the pending file still held for the bank (slack, and the record that
``--record`` writes) were reported as failing only because nothing failed under them; they are removed, and the
run without them is the one in ``runs/index.rst``.
