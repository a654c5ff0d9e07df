# Abstract and timing views

# Load the routed block with one corner
# With several corners in one session every view would take the slow clock-to-output,
# which hides hold at the top, so each corner is written in a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "views: one corner per session, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
puts "$::env(DESIGN_NAME) views from 6_final.odb and 6_final.spef at corner $view_corner"

# Read the constraints of the built tree, with no input driven
set ::timing_view 1
set ::clock_tree_built 1
source $::env(BANK_SDC)

# Write the views
# The model leaves out the clock's source latency, so its arcs carry the tree's insertion
# delay, against which the top balances its own tree.
set_clock_latency -source 0 [all_clocks]
set views $::env(VIEWS_OUT)
file mkdir $views
set name $::env(DESIGN_NAME)
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $views/${name}_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $views/$name.lef
puts "Wrote $views/${name}_$view_corner.lib and $views/$name.lef"
