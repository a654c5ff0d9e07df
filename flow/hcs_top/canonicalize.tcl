# Map the top's register arrays to registers before synthesis proper
#
# Six unpacked arrays at the top (the egress staging's links and free list, the walker's
# successors, age order and flight contexts, and the thread table's states) reach Yosys as
# memories. Synthesis merges their write ports into wide ports, so the staging's 40 links of
# 6 bits became 5 words of 48 bits (link[0..4][0..47]), and a netlist register such as link[1][0]
# held entry 8. The sign-off rtl check pairs registers by name, and 476 of them came out unpaired
# or different in the routed top's first whole sign-off (run r026d). Mapped here, with wide
# ports left out, each entry keeps its own word (link[0..39][0..5]), as in the RTL.
memory -nowiden
