# Layout picture of a stage's database (TOP_IMAGE_STAGE, 3_place unless set)

set stage [expr {[info exists ::env(TOP_IMAGE_STAGE)] ? $::env(TOP_IMAGE_STAGE) : "3_place"}]
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc

# Show cells, macros and pins without the supply straps
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die at about 2,000 pixels across
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set image $::env(REPORTS_DIR)/$stage.png
save_image -area $area -width 2000 $image
puts "Layout picture: $image"
