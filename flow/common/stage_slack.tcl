# Worst and total negative slack of a stage: setup at SS, hold at FF

proc report_stage_slack {stage} {
  foreach {corner check} {slow max fast min} {
    puts [format "%s %-4s %-5s worst slack %8.1f ps   total negative slack %10.1f ps" $stage $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [sta::worst_slack -corner $corner -$check] \
      [sta::total_negative_slack -corner $corner -$check]]
  }
}
