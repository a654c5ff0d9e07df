# Top floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Find the banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^u_bank([0-9]+)$} [$inst getName] -> index]} {
      error "floorplan: unexpected macro [$inst getName]"
    }
    lappend banks [list $index $inst]
  }
}
set banks [lmap pair [lsort -integer -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 8} {
  error "floorplan: expected 8 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Read the bank's synthesized area
# The bank is a macro here, so its cell and register file areas come from its own synthesis report.
set stat [open $::env(BANK_SYNTH_STAT)]
set text [read $stat]
close $stat
if {![regexp {Chip area for module '\\hcs_bank': ([0-9.]+)} $text -> bank_total]} {
  error "floorplan: no bank area in $::env(BANK_SYNTH_STAT)"
}
if {![regexp -line {^\s+([0-9]+)\s+([0-9.]+)\s+fakeregfile_128x64\s*$} $text -> sram_count sram_area]} {
  error "floorplan: no register files in $::env(BANK_SYNTH_STAT)"
}
set bank_synth_cells [expr {$bank_total - $sram_area}]

# Read the routed bank's cell area
# Scan, the clock tree and repair grow the cells well beyond their synthesized area, and the
# outline must hold the final cells at the target utilization. The routed bank gives its own
# final area, and its growth from synthesis stands in for the top's, which is not built yet.
package require json
set report [open $::env(BANK_FINAL_REPORT)]
set metrics [json::json2dict [read $report]]
close $report
set bank_cells [expr {[dict get $metrics finish__design__instance__area] \
  - [dict get $metrics finish__design__instance__area__class:macro] \
  - [dict get $metrics finish__design__instance__area__class:fill_cell] \
  - [dict get $metrics finish__design__instance__area__class:tap_cell]}]
set growth [expr {$bank_cells / $bank_synth_cells}]

# Sum the top's own synthesized cells
set top_cells 0.0
set top_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set top_cells [expr {$top_cells + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr top_count
  }
}

# Derive the outline from the utilization
# Cells of both levels and the 40 register files fill the target share of the core, and the die
# keeps the aspect ratio. The core width W - 2m and height W/A - 2m give the core area.
set utilization [expr {$::env(TOP_UTILIZATION) / 100.0}]
set aspect $::env(TOP_ASPECT_RATIO)
set margin $::env(TOP_CORE_MARGIN_UM)
set top_final [expr {$growth * $top_cells}]
set content [expr {8 * ($bank_cells + $sram_area) + $top_final}]
set core_area [expr {$content / $utilization}]
set a [expr {1.0 / $aspect}]
set b [expr {-2.0 * $margin * (1.0 + $a)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_width / $aspect - 2 * $margin}]

puts "Top outline derivation"
puts [format "  bank cells (synthesized)    %9.1f um2" $bank_synth_cells]
puts [format "  bank cells (routed)         %9.1f um2 (growth %.3f)" $bank_cells $growth]
puts [format "  bank register files         %9.1f um2 (%d x fakeregfile_128x64)" $sram_area $sram_count]
puts [format "  eight banks                 %9.1f um2" [expr {8 * ($bank_cells + $sram_area)}]]
puts [format "  top cells (synthesized)     %9.1f um2 (%d cells)" $top_cells $top_count]
puts [format "  top cells (expected final)  %9.1f um2" $top_final]
puts [format "  cells and register files    %9.1f um2" $content]
puts [format "  core at %.0f%% utilization    %9.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  core at %.1f:1 (margin %.2f) %9.3f x %.3f um" $aspect $margin $core_width $core_height]

# Check that the banks fit
# A row holds four banks and three channels, and the spine between the rows needs its own
# height for the east-west wires.
set channel_min $::env(TOP_CHANNEL_MIN_UM)
set channel_max $::env(TOP_CHANNEL_MAX_UM)
set spine_min $::env(TOP_SPINE_MIN_UM)
set row_need [expr {4 * $bank_width + 3 * $channel_min}]
set height_need [expr {2 * $bank_height + $spine_min}]
puts [format "  bank (from its LEF)         %9.3f x %.3f um" $bank_width $bank_height]
puts [format "  bank row needs              %9.3f um (channels of %.2f um)" $row_need $channel_min]
puts [format "  two rows and spine need     %9.3f um (spine of %.2f um)" $height_need $spine_min]
set conflicts {}
if {$row_need > $core_width + 1e-6} {
  lappend conflicts [format "bank row %.3f um is wider than the core's %.3f um" $row_need $core_width]
}
if {$height_need > $core_height + 1e-6} {
  lappend conflicts [format "two bank rows and the spine, %.3f um, are taller than the core's %.3f um" \
    $height_need $core_height]
}
foreach conflict $conflicts {
  puts "  CONFLICT: $conflict"
}

# Grow the outline to hold the banks
# Only a trial run sets TOP_OUTLINE_FIT. It keeps the aspect ratio, and the utilization that
# results is printed, not met.
if {[llength $conflicts] > 0} {
  if {![info exists ::env(TOP_OUTLINE_FIT)] || !$::env(TOP_OUTLINE_FIT)} {
    error "floorplan: the banks do not fit the outline at $::env(TOP_UTILIZATION)% utilization"
  }
  set die_width [expr {max($row_need + 2 * $margin, $aspect * ($height_need + 2 * $margin))}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_width / $aspect - 2 * $margin}]
  puts [format "  trial core, grown           %9.3f x %.3f um" $core_width $core_height]
}

# Round the core to whole row pairs and sites
set row_height 0.27
set site_width 0.054
set core_width [snap_up $core_width $site_width]
set core_height [snap_up $core_height [expr {2 * $row_height}]]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
puts [format "  core                        %9.3f x %.3f um (%.1f um2)" $core_width $core_height \
  [expr {$core_width * $core_height}]]
puts [format "  die                         %9.3f x %.3f um (%.2f:1)" $die_width $die_height \
  [expr {$die_width / $die_height}]]
puts [format "  utilization                 %9.1f %%" [expr {100 * $content / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Place the banks in two rows
# Bank pins sit on M3 and M5 tracks of the bank's own origin, so every bank x lies on a
# multiple of both pitches (0.144 um). R0 puts the north row's pins on its south edge and MX
# the south row's pins on its north edge, both facing the spine.
set track_grid 0.144
# Bank widths are not a multiple of the grid, so placed channels vary by one grid step, and the
# widest is kept a step under the limit (12.02 um came out of a 12 um target in run r012).
set channel [snap_down [expr {min($channel_max - $track_grid, ($core_width - 4 * $bank_width) / 3.0)}] $track_grid]
set row_width [expr {4 * $bank_width + 3 * $channel}]
set row_left [snap_down [expr {$core_left + ($core_width - $row_width) / 2.0}] $track_grid]
if {$row_left < $core_left} {
  set row_left [snap_up $core_left $track_grid]
}
set north_y [expr {$core_top - $bank_height}]
set south_y $core_bottom
set spine_bottom [expr {$south_y + $bank_height}]
set spine_top $north_y
puts [format "  channels                    %9.3f um" $channel]
puts [format "  spine                       %9.3f um (y %.3f to %.3f)" [expr {$spine_top - $spine_bottom}] \
  $spine_bottom $spine_top]
foreach inst $banks {
  regexp {([0-9]+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$row_left + $column * ($bank_width + $channel)}]
  if {$index < 4} {
    set y $north_y
    set orient R0
  } else {
    set y $south_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus LOCKED
  puts [format "  %-8s %-2s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}
if {$channel > 2 * $::env(MACRO_ROWS_HALO_X)} {
  error "floorplan: channels of $channel um keep rows beside halos of $::env(MACRO_ROWS_HALO_X) um"
}

# Collect a port's bits in order
proc bus {block base} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $bterm]
    } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
      lappend bits [list $bit $bterm]
    }
  }
  if {[llength $bits] == 0} {
    error "floorplan: no port $base"
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

proc buses {block bases} {
  set bits {}
  foreach base $bases {
    lappend bits {*}[bus $block $base]
  }
  return $bits
}

# List pin slots along one edge
# Slots are every step-th track of each layer between low and high, merged by position, so
# neighbouring pins alternate between layers. Slots inside a keep-out window are skipped.
proc edge_slots {layers step low high {windows {}}} {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set slots {}
  foreach layer $layers {
    lassign [dict get $tracks $layer] offset pitch
    set first [expr {ceil(($low - $offset) / $pitch)}]
    for {set slot [expr {$offset + $first * $pitch}]} {$slot <= $high} {set slot [expr {$slot + $step * $pitch}]} {
      set free 1
      foreach window $windows {
        if {$slot >= [lindex $window 0] && $slot <= [lindex $window 1]} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend slots [list $slot $layer]
      }
    }
  }
  return [lsort -real -index 0 $slots]
}

# Spread pins over the slots of one edge
proc place_edge {pins edge slots} {
  set die [[ord::get_db_block] getDieArea]
  set slot_count [llength $slots]
  set pin_count [llength $pins]
  if {$pin_count > $slot_count} {
    error "floorplan: $pin_count pins for $slot_count slots on the $edge edge"
  }
  set sizes {M4 {0.192 0.024} M5 {0.024 0.192} M6 {0.192 0.032} M7 {0.032 0.192}}
  for {set index 0} {$index < $pin_count} {incr index} {
    set slot [lindex $slots [expr {int(double($index) * ($slot_count - 1) / max(1, $pin_count - 1))}]]
    lassign $slot position layer
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list [microns [$die xMax]] $position]}
      north {set location [list $position [microns [$die yMax]]]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name [[lindex $pins $index] getName] -layer $layer -location $location \
      -pin_size [dict get $sizes $layer] -force_to_die_boundary
  }
  puts [format "  %-5s edge: %4d pins in %4d slots from %.3f to %.3f um" $edge $pin_count $slot_count \
    [lindex $slots 0 0] [lindex $slots end 0]]
}

# Corridors beside and between the banks
# The global router leaves no room on M7 over a bank: its abstract blocks M6 there, and the router
# then treats M7 as a layer for the fat vias down to M6, which takes most of its capacity away.
# Core-port wires that crossed the north row on M7 overflowed over all of it (run r021), so the
# north and south pins sit only where no bank lies: the side margins and the channels. In each
# corridor a pin keeps 1 um from a bank, and keeps clear of the spine's M5 straps and the via
# stacks that rise from them to M8.
set corridor_keepout 1.0
set columns {}
foreach inst $banks {
  if {[$inst getOrient] eq "R0"} {
    lappend columns [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set columns [lsort -real -index 0 $columns]
set corridors {}
set left 0.0
foreach column $columns {
  lappend corridors [list [expr {$left + $corridor_keepout}] [expr {[lindex $column 0] - $corridor_keepout}]]
  set left [lindex $column 1]
}
lappend corridors [list [expr {$left + $corridor_keepout}] [expr {$die_width - $corridor_keepout}]]
set strap_windows {}
for {set centre 1.26} {$centre < $die_width} {set centre [expr {$centre + 2.7}]} {
  lappend strap_windows [list [expr {$centre - 0.25}] [expr {$centre + 0.25}]]
}

# List the slots of some corridors: every M7 track and every second M5 track
proc corridor_slots {corridors windows} {
  set slots {}
  foreach corridor $corridors {
    lassign $corridor low high
    lappend slots {*}[edge_slots {M7} 1 $low $high $windows] {*}[edge_slots {M5} 2 $low $high $windows]
  }
  return [lsort -real -index 0 $slots]
}

# Place the ingress and egress pins within the spine
set edge_keepout 1.0
set ingress [buses $block {ig_valid ig_ready ig_first ig_last ig_thread ig_bv ig_data}]
place_edge $ingress west [edge_slots {M4 M6} 2 [expr {$spine_bottom + $edge_keepout}] \
  [expr {$spine_top - $edge_keepout}]]
set egress [buses $block {eg_valid eg_credit eg_reset eg_last eg_err eg_bytes eg_thread eg_data}]
place_edge $egress east [edge_slots {M4 M6} 2 [expr {$spine_bottom + $edge_keepout}] \
  [expr {$spine_top - $edge_keepout}]]

# Place the core port pins in the north corridors
# Each port's pins stay together, ports in order from west to east, spread over all five corridors.
set core_pins {}
for {set port 0} {$port < 8} {incr port} {
  foreach field {req_valid req_ready req_op req_seg req_lane req_be req_tag req_data
                 rsp_valid rsp_tag rsp_perr rsp_data} {
    lappend core_pins {*}[bus $block cp${port}_$field]
  }
}
place_edge $core_pins north [corridor_slots $corridors $strap_windows]

# Place the south pins, corridor by corridor
# A bank's chains run only between its own pins and the scan ports. The bank's scan pins sit at
# the east end of its pin edge, so each column's scan ports stand in the corridor east of it.
# From the west margin, bank 0's scan_in[1] missed the functional input budget by 80 ps after
# the clock tree (run r022); from the middle of the edge, the far banks' missed by up to 250 ps
# (run r014). APB, clocks and resets sit in the middle channel, below the spine's centre where
# the trees start, and the top's own chains, which run in strips from west to east, have their
# ports in the side margins: the western half's in the west, the eastern half's in the east.
set scan_inputs [bus $block scan_in]
set scan_outputs [bus $block scan_out]
set south_pins [dict create 0 {} 1 {} 2 {} 3 {} 4 {}]
for {set column 0} {$column < 4} {incr column} {
  foreach bank [list $column [expr {$column + 4}]] {
    dict lappend south_pins [expr {$column + 1}] {*}[lrange $scan_inputs [expr {8 * $bank}] [expr {8 * $bank + 7}]]
    dict lappend south_pins [expr {$column + 1}] {*}[lrange $scan_outputs [expr {8 * $bank}] [expr {8 * $bank + 7}]]
  }
}
dict lappend south_pins 2 {*}[buses $block {scan_en apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata
                                            pclk apb_presetn clk rst_n apb_prdata apb_pready apb_pslverr}]
set apb_chain [expr {[llength $scan_inputs] - 1}]
dict lappend south_pins 2 [lindex $scan_inputs $apb_chain] [lindex $scan_outputs $apb_chain]
set half [expr {64 + ($apb_chain - 64) / 2}]
dict lappend south_pins 0 {*}[lrange $scan_inputs 64 [expr {$half - 1}]] {*}[lrange $scan_outputs 64 [expr {$half - 1}]]
dict lappend south_pins 4 {*}[lrange $scan_inputs $half [expr {$apb_chain - 1}]] \
  {*}[lrange $scan_outputs $half [expr {$apb_chain - 1}]]
set south_count 0
dict for {index pins} $south_pins {
  place_edge $pins south [corridor_slots [list [lindex $corridors $index]] $strap_windows]
  incr south_count [llength $pins]
}

if {$south_count + [llength $core_pins] + [llength $ingress] + [llength $egress] != [llength [$block getBTerms]]} {
  error "floorplan: [llength [$block getBTerms]] ports, but only some have an edge"
}
