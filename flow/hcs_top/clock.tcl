# Top clock tree

# Time the built tree against the port budgets
# Port budgets count from the mean clock arrival, which exists only once the tree is built,
# so the constraints are read again here and the stock repair after the tree is skipped.
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement

# Give the banks their branch
# cts_setup.tcl took their clock pins off before the tree was built (bank_clock.tcl says how the
# branch is timed). The port budgets count from the mean register arrival, which a delay ahead
# of the register tree moves, so the constraints are read again.
source $::env(TOP_FLOW)/hcs_top/bank_clock.tcl
report_register_arrivals clk
balance_gated_branches clk BUFx4_ASAP7_75t_L 25.0 2
attach_bank_clocks BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
source $::env(TOP_SDC)
estimate_parasitics -placement
report_register_arrivals clk
report_clock_skew -setup -corner slow
report_clock_skew -hold -corner fast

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
source $::env(TOP_FLOW)/common/stage_slack.tcl
report_stage_slack tree
if {[info exists ::env(TOP_CTS_REPAIR)] && $::env(TOP_CTS_REPAIR) eq "0"} {
  report_checks -corner slow -path_delay max -group_path_count 12 -endpoint_path_count 1 -format end
  report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout}
  return
}

# Repair slew, capacitance and setup, then hold, and legalize
# With the tree of run r036, about 2,600 endpoints failed setup after it and repair took about
# 4 seconds each (run r014), so TOP_CTS_REPAIR = hold left setup to a later stage; in run r026
# setup repair had passed its iteration limit and, after removing two buffers, left bank 7's
# request input at -184 ps (-124 ps before repair). The routed top of run r036, repaired for
# hold alone here, had 2,241 pins over the slew limit at SS. Slew and capacitance are repaired
# first, with the flow's margins.
if {![info exists ::env(TOP_CTS_REPAIR)] || $::env(TOP_CTS_REPAIR) ne "hold"} {
  repair_design_helper
  estimate_parasitics -placement
  report_stage_slack design
  repair_timing_helper -setup -max_buffer_percent 30
}
repair_timing_helper -hold -max_buffer_percent 30
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
report_stage_slack cts
