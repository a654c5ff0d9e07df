RTL freeze at commit 65b19f1
============================

The RTL is frozen at commit 65b19f1, its last change (the egress gathers merge each bank column's words first).
Later commits change the flow, the constraints' hooks and the records only; ``git diff 65b19f1 -- rtl designs
model`` is empty at the commit that declares the freeze. From here on an RTL change needs a reason from a report, a
review finding or a failing test, named in its commit message.

Area at the freeze
------------------

Measured with ``make utilization`` (``scripts/utilization.tcl``) on the top of run r026 after its clock tree and hold
repair (``4_cts.odb``, commit 5bb284d, whose RTL is that of 65b19f1), with the routed bank of run r020 (commit
9b4146d; the bank's RTL and flow are unchanged since). Standard cells exclude taps, fill and decap.

=================================================== ============ ==========================================
Item                                                Area (um2)   Source
=================================================== ============ ==========================================
Top standard cells, synthesized                     12,670.0     r026 synthesis report, less 8 bank views
Top standard cells, placed                          15,567       r026 placement
Top standard cells, after tree and hold repair      17,243.2     r026, ``4_cts.odb``
Bank standard cells, routed (8 x 2,984.4)           23,874.8     r020, ``6_final.odb``
Register files (40 x 280.9)                         11,235.8     r020, ``6_final.odb``
All standard cells and register files               52,353.8     sum of the three rows above it
=================================================== ============ ==========================================

At 53% utilization these need a core of 98,781 um2; at 2.2:1 that is 466.2 x 211.9 um. The floorplan of run r026
has a core of 468.45 x 212.22 um (99,414 um2, 52.7% with the cells above, aspect 2.195:1 over the die), so the
outline stands as it is.

What the freeze leaves open in the RTL
---------------------------------------

Each of these is a reason, from a report, that a later RTL change may cite:

* The crossbar buffers' port-free flags are the worst setup paths after the tree (-124.5 ps at SS, run r026, eleven
  levels of logic through every buffer's held offers).
* The packer's credit flag: -104 ps at SS after the tree (run r026).
* The top's cell count, 79,592 at synthesis against the ceiling of 48,000 (run r026).
* Ingress does not accept interleaved headers; the protocol model's interleaved case stalls the RTL (listed in the
  README as open).
