# Bank timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb

# Time against the extracted wires of the last finish
# Nothing repairs after detailed routing in the stock flow, and the routed wires into the
# register files' write pins cost up to 70 ps against global route (run r007).
set ::clock_tree_built 1
source $::env(BANK_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

proc report_eco_slack {stage} {
  foreach {corner check} {slow max fast min} {
    puts [format "eco %-7s %-4s %-5s worst slack %8.1f ps   total negative slack %10.1f ps" $stage $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -corner $corner -$check] \
      [sta::total_negative_slack -corner $corner -$check]]
  }
}
report_eco_slack before

# Note each net's pins before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair setup, then hold without losing setup
# The HB delay cells are freed as in the clock tree step.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
report_eco_slack repaired

# Destroy the wires of every net whose pins changed or moved
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets rerouted"

# Route the changed nets
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
