# Top clock tree

# Time the built tree against the port budgets
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again here and the stock repair after the tree is skipped.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

# Report the banks' clock pins against the top's registers
# A bank's registers are clocked its insertion delay after its clock pin (207 to 284 ps at SS
# in its view), which the tree builder balances against the top's own registers.
set register_total 0.0
set register_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "  %s clock pin arrival %.1f ps" [$inst getName] [get_property $pin arrival_max_rise]]
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    set pin [get_pins [$inst getName]/CLK]
    set register_total [expr {$register_total + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
}
puts [format "Mean top register clock arrival %.1f ps over %d registers" \
  [expr {$register_total / $register_count}] $register_count]

# Order the scan chains by clock leaf
# Tried on the bank's built tree (4_cts.odb of the bank at commit 38a02be, hold already repaired): the
# leaf changes along its 8 chains fell from 2,925 to 665, 2,067 hold buffers were left driving
# nothing, and 128 scan inputs were left under zero hold slack at FF.
proc scan_input_hold {} {
  set misses 0
  set worst 1e9
  foreach pin [get_pins -hierarchical */SI] {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$slack < 0} {
      incr misses
    }
    set worst [expr {min($worst, $slack)}]
  }
  return [format "%d scan inputs under zero hold slack at FF, worst %.1f ps" $misses $worst]
}
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  puts "Before the scan restitch: [scan_input_hold]"
  source $::env(TOP_FLOW)/common/scan_restitch.tcl
  estimate_parasitics -placement
  puts "After the scan restitch: [scan_input_hold]"
}

# Free the hold delay cells
# The platform bars every *xp* cell, the HB delay cells too, and the banks' ports and the
# scan chains need padding at thousands of endpoints.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Stop here when only the tree is wanted
# TOP_CTS_REPAIR = 0 keeps the built tree without repair, to judge the tree by its arrivals.
if {[info exists ::env(TOP_CTS_REPAIR)] && $::env(TOP_CTS_REPAIR) eq "0"} {
  report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
  report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout}
  return
}

# Repair setup, then hold, and legalize
# After the tree about 2,600 endpoints fail setup, and repair took about 4 seconds each (run
# r014). TOP_CTS_REPAIR = hold leaves setup to a later stage, since in run r026 setup repair
# passed its iteration limit and, after removing two buffers, left bank 7's request input at
# -184 ps (-124 ps before repair).
if {![info exists ::env(TOP_CTS_REPAIR)] || $::env(TOP_CTS_REPAIR) ne "hold"} {
  repair_timing_helper -setup -max_buffer_percent 30
}
repair_timing_helper -hold -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
foreach {corner check} {slow max fast min} {
  puts [format "cts %-4s %-5s worst slack %8.1f ps   total negative slack %10.1f ps" $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -corner $corner -$check] \
    [sta::total_negative_slack -corner $corner -$check]]
}
