# Final timing report

# Annotate each corner with the extracted parasitics
# The stock report reads the SPEF once, which leaves the fast corner a few ps off sign-off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report each corner
set report $::env(REPORTS_DIR)/6_final_timing.rpt
set summary [open $report w]
puts $summary "6_final timing with extracted parasitics per corner (SS is corner slow, FF is corner fast)"
foreach {corner check} {slow max fast min slow min fast max} {
  set line [format "%-4s %-5s worst slack %8.1f ps   total negative slack %10.1f ps" $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -corner $corner -$check] \
    [sta::total_negative_slack -corner $corner -$check]]
  puts $line
  puts $summary $line
}
close $summary
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report
report_clock_skew -setup -corner slow >> $report
report_clock_skew -hold -corner fast >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Final timing report: $report"
