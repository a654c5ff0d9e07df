# Time the banks' branch again on the global route (bank_clock.tcl says why)
source $::env(TOP_FLOW)/common/macro_clock.tcl
source $::env(TOP_FLOW)/hcs_top/bank_clock.tcl
source $::env(TOP_FLOW)/common/stage_slack.tcl
global_route -start_incremental
retime_bank_branch BUFx16f_ASAP7_75t_L BUFx8_ASAP7_75t_L
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_bank_branch.rpt
estimate_parasitics -global_routing
report_stage_slack "bank branch"
