# Utilization, outline and channels over both levels

set top_file $::env(PHYS_TOP_ODB)
set bank_file $::env(PHYS_BANK_ODB)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "utilization: FAIL $message"
}

proc finish {} {
  global failures
  if {[llength $failures] == 0} {
    puts "utilization: PASS"
    exit 0
  }
  puts "utilization: FAIL ([llength $failures] problems)"
  exit 1
}

proc is_standard_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  foreach pattern {FILLER* DECAP* TAPCELL*} {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}

# Check the inputs
foreach path [list $top_file $bank_file] {
  if {![file readable $path]} {
    fail "missing database $path"
  }
}
if {[llength $failures]} {
  finish
}

# Read both levels
puts "utilization: reading $top_file"
read_db $top_file
set top [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "utilization: reading $bank_file"
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $bank_file
set bank [[$bank_db getChip] getBlock]
set bank_dbu [[$bank_db getTech] getDbUnitsPerMicron]

# Sum the top's cells
set top_area 0.0
set bank_instances {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "hcs_bank"} {
    lappend bank_instances $inst
  } elseif {[is_standard_cell $master]} {
    set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $bank_instances] != 8} {
  fail "[$top getName] holds [llength $bank_instances] instances of hcs_bank, not 8"
  finish
}

# Sum the bank's cells and register files
set bank_area 0.0
set regfile_area 0.0
set regfiles 0
foreach inst [$bank getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $bank_dbu / $bank_dbu}]
  if {[string match fakeregfile* [$master getName]]} {
    set regfile_area [expr {$regfile_area + $area}]
    incr regfiles
  } elseif {[is_standard_cell $master]} {
    set bank_area [expr {$bank_area + $area}]
  }
}
if {8 * $regfiles != 40} {
  fail "the bank holds $regfiles register files, so the top holds [expr {8 * $regfiles}], not 40"
}

# Work out the utilization
# These bounds belong to this check. The floorplan is sized for 53%, and the band allows for the
# cells that placement, the tree and repair add or remove.
set core [$top getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$top_area + 8 * $bank_area + 8 * $regfile_area}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "  %-32s %12s" "" "um2"]
puts [format "  %-32s %12.1f" "top standard cells" $top_area]
puts [format "  %-32s %12.1f" [format "bank standard cells (8 x %.1f)" $bank_area] [expr {8 * $bank_area}]]
puts [format "  %-32s %12.1f" "register files ([expr {8 * $regfiles}])" [expr {8 * $regfile_area}]]
puts [format "  %-32s %12.1f" "top core" $core_area]
puts [format "  %-32s %11.1f%%  (target 53%%, limits 46%% to 60%%)" "utilization" $utilization]
if {$utilization < 46.0 || $utilization > 60.0} {
  fail [format "utilization %.1f%% outside 46%% to 60%%" $utilization]
}

# Check the aspect ratio
set die [$top getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "  %-32s %6.3f:1  (die %.2f x %.2f um, target 2.2, limits 2.1 to 2.3)" "aspect ratio" \
  $aspect [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {$aspect < 2.1 || $aspect > 2.3} {
  fail [format "aspect ratio %.3f outside 2.1 to 2.3" $aspect]
}

# Group the banks into rows
# Banks whose outlines overlap in y share a row.
set rows {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $bank_instances] {
  set box [$inst getBBox]
  set placed 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set first [[lindex $rows $index 0] getBBox]
    if {[$box yMin] < [$first yMax] && [$box yMax] > [$first yMin]} {
      lset rows $index [concat [lindex $rows $index] [list $inst]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend rows [list $inst]
  }
}

# Measure the channels
set widest 0.0
foreach row $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  for {set index 1} {$index < [llength $row]} {incr index} {
    set left [lindex $row [expr {$index - 1}]]
    set right [lindex $row $index]
    set gap [expr {double([[$right getBBox] xMin] - [[$left getBBox] xMax]) / $dbu}]
    puts [format "  %-32s %9.2f um" "channel [$left getName] to [$right getName]" $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap > 12.0} {
      fail [format "channel between %s and %s is %.2f um, over 12" [$left getName] [$right getName] $gap]
    }
    if {$gap < 0} {
      fail [format "%s and %s overlap by %.2f um" [$left getName] [$right getName] [expr {-$gap}]]
    }
  }
}
puts [format "  %-32s %9.2f um  (limit 12, %d rows of banks)" "widest channel" $widest [llength $rows]]
finish
