# Seed placement at the middle of the spine

# Find the spine between the bank rows
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_low [$core yMin]
set spine_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] > $middle_y} {
    set spine_high [expr {min($spine_high, [$box yMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax])}]
  }
}
set dbu [$block getDbUnitsPerMicron]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# Collect the flops of a unit in name order
proc seed_flops {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $name] && [regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend found [list $name $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Place flops on every fourth row of a box, and hold them through global placement
# Rows of the spine run from margin to margin, so every box lies on whole rows.
proc seed_box {insts x_low x_high y_low y_high pitch} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y_low && [$box yMax] <= $y_high && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
      lappend rows [list [$box yMin] $row]
    }
  }
  set rows [lsort -integer -index 0 $rows]
  set placed 0
  set count [llength $insts]
  for {set index 0} {$index < [llength $rows] && $placed < $count} {incr index 4} {
    set row [lindex $rows $index 1]
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set x [expr {$origin + (($x_low - $origin + $site - 1) / $site) * $site}]
    while {$x + $pitch <= $x_high && $placed < $count} {
      set inst [lindex $insts $placed]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend ::seeded_insts $inst
      incr placed
      set x [expr {$x + (($pitch + $site - 1) / $site) * $site}]
    }
  }
  if {$placed < $count} {
    error "seed: [expr {$count - $placed}] of $count flops do not fit in the box"
  }
  return $placed
}

set ::seeded_insts {}

# Port output registers, in port order from west to east
# The response selection then stays beside the buffers, and only each port's own response
# word runs out to its pins, instead of all sixteen buffers' words running to every port.
set port_width [expr {round(8.0 * $dbu)}]
set port_west [expr {$middle_x - 4 * $port_width}]
for {set port 0} {$port < 8} {incr port} {
  set insts [seed_flops "^u_resp_xbar\\.g_port\\\[$port\\\]\\.u_port\\.rsp_"]
  set x_low [expr {$port_west + $port * $port_width}]
  set placed [seed_box $insts $x_low [expr {$x_low + $port_width}] \
    [expr {$spine_middle + round(1.0 * $dbu)}] [expr {$spine_high - round(2.0 * $dbu)}] [expr {round(2.592 * $dbu)}]]
  puts "seed: port $port outputs, $placed flops at x [expr {$x_low / $dbu}] um"
}

# Chain walker, so that each bank is at most half the die away
set insts [seed_flops {^u_egress\.u_walker\.}]
set placed [seed_box $insts [expr {$middle_x - round(24.0 * $dbu)}] [expr {$middle_x + round(24.0 * $dbu)}] \
  [expr {$spine_low + round(2.0 * $dbu)}] [expr {$spine_middle - round(1.0 * $dbu)}] [expr {round(2.16 * $dbu)}]]
puts "seed: walker, $placed flops about x [expr {$middle_x / $dbu}] um"
