# Top clock tree setup

# Take the banks off the tree builder
# Balanced as macros, the banks' 280 ps of insertion put the top's registers at about 660 ps
# behind 204 delay buffers (run r009). clock.tcl hangs the banks on the register tree once it
# is built, at a tap that brings their registers level with the top's.
source $::env(TOP_FLOW)/common/macro_clock.tcl
detach_macro_clocks {^clk$}
