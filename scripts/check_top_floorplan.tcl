# Top floorplan and scan check

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc fail {message} {
  global failures
  lappend failures $message
}

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "Die %.3f x %.3f um, aspect %.3f" [microns [$die dx]] [microns [$die dy]] $aspect]
if {abs($aspect - $::env(TOP_ASPECT_RATIO)) > 0.02 * $::env(TOP_ASPECT_RATIO)} {
  fail [format "outline: aspect %.3f, not %s:1" $aspect $::env(TOP_ASPECT_RATIO)]
}

# Check the utilization
# The outline holds the final cells of both levels: the routed bank's cells from its final
# report, its register files from its synthesis report, and the top's synthesized cells grown
# as the bank's grew from synthesis to routing.
set stat [open $::env(BANK_SYNTH_STAT)]
set text [read $stat]
close $stat
regexp {Chip area for module '\\hcs_bank': ([0-9.]+)} $text -> bank_synth_total
regexp -line {^\s+([0-9]+)\s+([0-9.]+)\s+fakeregfile_128x64\s*$} $text -> sram_count sram_area
package require json
set report [open $::env(BANK_FINAL_REPORT)]
set metrics [json::json2dict [read $report]]
close $report
set bank_cells [expr {[dict get $metrics finish__design__instance__area] \
  - [dict get $metrics finish__design__instance__area__class:macro] \
  - [dict get $metrics finish__design__instance__area__class:fill_cell] \
  - [dict get $metrics finish__design__instance__area__class:tap_cell]}]
set growth [expr {$bank_cells / ($bank_synth_total - $sram_area)}]
set bank_total [expr {$bank_cells + $sram_area}]
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v]
set top_area 0.0
set masters {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $line -> master_name]} {
    dict incr masters $master_name
  }
}
close $netlist
dict for {master_name count} $masters {
  set master [[ord::get_db] findMaster $master_name]
  set top_area [expr {$top_area + $count * [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * (8 * $bank_total + $growth * $top_area) / $core_area}]
puts [format "Utilization %.1f%% (banks 8 x %.1f um2, top %.1f um2 grown by %.3f, core %.1f um2)" \
  $utilization $bank_total $top_area $growth $core_area]
if {abs($utilization - $::env(TOP_UTILIZATION)) > 1.0} {
  fail [format "outline: utilization %.1f%%, not %s%%" $utilization $::env(TOP_UTILIZATION)]
}

# Check the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {([0-9]+)$} [$inst getName] -> index
    dict set banks $index $inst
  }
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
  fail "banks: found [dict keys $banks], not u_bank0 to u_bank7"
}
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set bank_spans {}
set channel_boxes {}
foreach {first orient edge} {0 R0 north 4 MX south} {
  set previous ""
  for {set index $first} {$index < $first + 4} {incr index} {
    set inst [dict get $banks $index]
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ne $orient} {
      fail "banks: $name is [$inst getOrient], not $orient"
    }
    if {![$inst isFixed]} {
      fail "banks: $name is not fixed"
    }
    if {[$box xMin] % round(0.144 * $dbu) != 0} {
      fail "banks: $name x [microns [$box xMin]] is off the M3 and M5 tracks"
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
      fail "banks: $name is not flush with the north core edge"
    }
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
      fail "banks: $name is not flush with the south core edge"
    }
    lappend bank_spans [list [$box xMin] [$box xMax]]
    if {$edge eq "north"} {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel < 0} {
        fail "banks: $name is west of the bank before it"
      } elseif {$channel > $::env(TOP_CHANNEL_MAX_UM) + 1e-6} {
        fail [format "banks: channel west of %s is %.3f um, over %s um" $name $channel $::env(TOP_CHANNEL_MAX_UM)]
      }
      lappend channel_boxes [list [$previous xMax] [$box yMin] [$box xMin] [$box yMax]]
    }
    set previous $box
  }
}
puts [format "Spine from %.3f to %.3f um" [microns $spine_bottom] [microns $spine_top]]

# Check that the channels hold no logic
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach channel $channel_boxes {
    lassign $channel left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      fail "channels: [$inst getName] lies in a bank channel"
    }
  }
}

# Check the pin sides and layers
# North and south pins stand in the corridors beside and between the banks, never over a bank,
# whose M7 the global router leaves without room.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    fail "pins: $name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match ig_* $name]} {
    set want {west {M4 M6}}
  } elseif {[string match eg_* $name]} {
    set want {east {M4 M6}}
  } elseif {[string match cp* $name]} {
    set want {north {M5 M7}}
  } else {
    set want {south {M5 M7}}
  }
  lassign $want side layers
  set where [expr {[$box xMin] <= [$die xMin] ? "west" :
                   [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMax] >= [$die yMax] ? "north" :
                   [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$where ne $side || [lsearch -exact $layers $layer] < 0} {
    fail "pins: $name on the $where edge on $layer, not the $side edge on $layers"
  } elseif {$side in {west east} && ($y < $spine_bottom || $y > $spine_top)} {
    fail "pins: $name lies outside the spine's height"
  } elseif {$side in {north south}} {
    foreach span $bank_spans {
      if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
        fail "pins: $name lies over a bank"
        break
      }
    }
  }
}

# Check the routing layers
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "layers: signals route up to $::env(MAX_ROUTING_LAYER), not M7"
}

# Trace the scan chains
# Each chain runs from its scan_in port through SI and QN of each flop, past buffers and
# inverters that repair put on the chain,
# to its scan_out port.
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find the scan_out port that a net reaches through buffers alone
proc reached_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [next_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set port [reached_port [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

# Find the scan flop that a net reaches through buffers alone
proc reached_flop {net depth} {
  foreach iterm [next_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [next_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set flop [reached_flop [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$flop ne ""} {
        return $flop
      }
    }
  }
  return ""
}

set chained {}
for {set port $::env(SCAN_FIRST_PORT)} {$port < $::env(SCAN_FIRST_PORT) + $::env(SCAN_CHAINS)} {incr port} {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  set ended 0
  for {set step 0} {$step < 100000} {incr step} {
    set flop [reached_flop $net 16]
    if {$flop ne ""} {
      incr length
      dict set chained [$flop getName] $port
      set net [[$flop findITerm QN] getNet]
      continue
    }
    set ended [expr {[reached_port $net 16] eq "scan_out\[$port\]"}]
    break
  }
  if {!$ended} {
    fail "scan: chain on scan_in\[$port\] does not reach scan_out\[$port\]"
  }
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    fail "scan: chain $port has $length flops, over $::env(SCAN_MAX_LENGTH)"
  }
  puts [format "Scan chain on port %3d: %4d flops" $port $length]
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    fail "scan: [$inst getName] is on no chain"
  }
}

# Report
foreach failure $failures {
  puts "TOP FLOORPLAN CHECK FAIL $failure"
}
if {[llength $failures] > 0} {
  error "top floorplan check: [llength $failures] failures"
}
puts "TOP FLOORPLAN CHECK PASS: outline, banks, channels, pins, layers and scan chains"
