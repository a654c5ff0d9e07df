# Rebuild the power grid of a database after the clock tree
#
# Run r029b takes the clock tree of run r029 to global route with the grid that pdn.tcl now
# builds at the floorplan (M3 straps in place of M5), without placing the top again. The old
# grid's wires and pins are removed, pdn.tcl is read again and the grid rebuilt; cells and the
# tree are left as they are, except that cells under the new straps are legalized again. A top built from the floorplan by the committed flow gets the same
# grid at the floorplan stage instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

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

source $::env(PDN_TCL)
pdngen

# Legalize again
# The placer keeps cells with M2 pins (the flops) from under the M3 straps, whose metal would cover
# their pins' access (DPL-0010 counted 13,193 such cells on the old placement). At the floorplan the
# straps exist before placement, so the committed flow places them so from the start.
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
