# Top clock tree setup

# Take the banks off the tree builder
# With the banks on the clock net, the builder puts them and the clock gates, whose subtrees
# give them an insertion delay too, on one tree, and the ungated registers on another, fed
# through a chain of delay buffers from the root. The two met 200 ps apart, and the registers
# were clocked 556 to 769 ps at SS with no common path but the root (run r036).
# clock.tcl gives the banks a tree of their own once the register tree is built.
source $::env(TOP_FLOW)/common/macro_clock.tcl
detach_macro_clocks {^clk$}
