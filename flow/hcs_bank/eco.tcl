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

# Start the incremental global route ahead of every edit
# In run r028 eight clock splits came before the incremental route started, and the ECO ended with
# unrouted nets. Started first, the incremental route sees every net that the edits create.
remove_fillers
global_route -start_incremental

# Split clock leaves whose far sinks are slow
# Sign-off limits a clock pin's slew to 60 ps at TT. The leaf whose five far sinks read 64.5 ps
# there read 78.5 ps at SS (run r007), so sinks above 70 ps at SS get a buffer of their own.
set clock_slew_limit 70.0
set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set split 0
dict for {net pins} $slow_sinks {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
  puts "eco: clock net $net, [llength $pins] sinks over $clock_slew_limit ps, buffer at $location"
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $net] -load_pins $pins -location $location \
    -buffer_name clock_split_$split -net_name clock_split_net_$split
  incr split
}

# Repair slew and capacitance
# After run r028's ECO, sign-off found 29 pins over the slew limit at SS (worst 0.474 ns against
# 0.32, at a hold buffer's input), which nothing after the tree had repaired.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose

# Repair setup, then hold without losing setup
# The HB delay cells are freed as in the clock tree step.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
report_eco_slack repaired
report_check_types -max_slew -max_capacitance -violators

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
  design_is_routed -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  error "eco: the design has unrouted nets (database in 5_4_eco_unrouted.odb)"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
