# Clean the grid of a routed database (pdn_cleanup.tcl says why)
# PDN_CLEANUP_STAGE names the stage: 5_route, which make top-final then finishes again, or 6_final,
# whose DEF (the GDS's source) is written again too, so that make top-gds follows.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PDN_CLEANUP_STAGE)
load_design $stage.odb $stage.sdc
source $::env(TOP_FLOW)/hcs_top/pdn_cleanup.tcl
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  write_def $::env(RESULTS_DIR)/6_final.def
}
