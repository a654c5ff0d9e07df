# Rebuild the power grid of a placed database

# A grid change reaches a database that was placed before it without placing the top again
# (REGRID_STAGE names the stage, 4_cts or 5_1_grt). The old grid's wires and pins are removed,
# pdn.tcl is read again and the grid rebuilt. Cells, the tree and the global route's guides are
# left as they are, except that cells under new straps are legalized again. A top built from the
# floorplan gets the same grid at the floorplan stage.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REGRID_STAGE)
load_design $stage.odb $stage.sdc

# Remove the old grid
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wires 0
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
    incr wires
  }
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
      incr pins
    }
  }
  puts "regrid: $name lost $wires special wires and $pins pins"
}

# Build the grid again
source $::env(PDN_TCL)
pdngen
source $::env(TOP_FLOW)/hcs_top/pdn_cleanup.tcl

# Legalize again
# The placer keeps cells with M2 pins (the flops) from under the M3 straps, whose metal would cover
# their pins' access (DPL-0010).
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
