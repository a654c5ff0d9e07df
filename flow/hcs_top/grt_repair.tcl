# Top repair at global route

# The placement estimate read the top at +9.8 ps of setup after the tree's repair, and the global
# route's wires at -124.3 ps (TNS -41.1 ns), hold -63.9 ps at FF and 204 pins over the slew or
# capacitance limit at SS (run r038). This stage reads those wires, repairs against the placement
# estimate with the signal wires scaled (TOP_GRT_WIRE_R_SCALE, TOP_GRT_WIRE_C_SCALE),
# legalizes, and routes the top again. Repair with the global route's own parasitics, in an
# incremental route, stopped with GRT-0183 (heap underflow in the maze router) on a net that
# repair_design had made.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_unrepaired.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The hold delay cells, freed as in the tree stage
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

source $::env(TOP_FLOW)/common/stage_slack.tcl

estimate_parasitics -global_routing
report_stage_slack "global route"
# The platform's signal values are 3.23151e-2 kohm/um and 1.73323e-1 fF/um.
set_wire_rc -signal -resistance [expr {3.23151e-2 * $::env(TOP_GRT_WIRE_R_SCALE)}] \
  -capacitance [expr {1.73323e-1 * $::env(TOP_GRT_WIRE_C_SCALE)}]
estimate_parasitics -placement
report_stage_slack "scaled estimate"
repair_design_helper
repair_timing_helper -setup -max_buffer_percent 30
repair_timing_helper -hold -max_buffer_percent 30
report_stage_slack "repaired estimate"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -global_routing
report_stage_slack repaired
report_check_types -max_slew -max_capacitance -violators -corner slow
source $::env(TOP_FLOW)/hcs_top/grt_bank_branch.tcl

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
