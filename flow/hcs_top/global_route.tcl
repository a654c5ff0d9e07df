# Global routing layer adjustments

# Reserve more of M2 and M3 for pin access
# Cell pins land on M1 and are reached through M2 and M3, so those layers keep more room for
# the detailed router than the long east-west layers of the spine.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.20

# Keep little of M4 to M7 in reserve
# With 0.15 the spine's horizontal gcells overflowed by one track each across 5,200 gcells,
# mostly bank read data and requests west of the middle (run r020, after ten passes).
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.05
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take the clock tree's spacing rule off its root nets
# In the full spine the router drops that rule itself, twenty nets at a time with five more
# passes each round, which took the first fifty minutes of run r025 without an end in sight.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global route: spacing rule taken off $ndr_nets clock nets"

# Let the stage's incremental routes keep the overflow that the main route may keep
# The stock stage routes incrementally around power recovery without -allow_congestion, which
# stops it on the overflow left by the main route (GRT-0116, run r026d).
if {[lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0 && [info commands stock_global_route] eq ""} {
  rename global_route stock_global_route
  proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0} {
      lappend args -allow_congestion
    }
    uplevel 1 [list stock_global_route {*}$args]
  }
}
