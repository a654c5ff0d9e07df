# Final timing of one sign-off mode

# Load the routed level with its slow and fast corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set mode $::env(SIGNOFF_MODE)
puts "$::env(DESIGN_NAME) timing of mode $mode from 6_final.odb"

# Read the constraints as the sign-off reads them
set ::clock_tree_built 1
source $::env(BANK_SDC)

# Report each corner
set report $::env(REPORTS_DIR)/6_final_timing_$mode.rpt
set summary [open $report w]
foreach {corner check} {slow max fast min slow min fast max} {
  set line [format "%-5s %-4s %-5s worst slack %8.1f ps   total negative slack %10.1f ps" $mode $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -corner $corner -$check] \
    [sta::total_negative_slack -corner $corner -$check]]
  puts $line
  puts $summary $line
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
puts "Mode timing report: $report"
