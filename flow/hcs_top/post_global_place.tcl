# Release the seeded flops and stitch scan

# Free the seeded flops for resizing and legalization
foreach inst $::seeded_insts {
  $inst setPlacementStatus PLACED
}
puts "seed: released [llength $::seeded_insts] flops"

source $::env(TOP_FLOW)/common/scan_stitch.tcl
