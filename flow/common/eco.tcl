# Timing ECO on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb

# Time against the last finish's extraction
set ::clock_tree_built 1
source $::env(BANK_SDC)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source [file dirname [info script]]/stage_slack.tcl
proc report_eco_slack {stage} {
  report_stage_slack [format "eco %-7s" $stage]
}
report_eco_slack before

# The setup margin covers the routed wires of the changed nets, which the ECO times by their
# estimate and the next extraction reads slower.
set eco_setup_margin 40

# Record each net's pins before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return [lsort $pins]
}

proc net_pin_names {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
set before [dict create]
set before_names [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
    dict set before_names [$net getName] [net_pin_names $net]
  }
}

# Record each placed cell's master and location
set placed_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Start the incremental global route
# It starts ahead of every edit, so that it sees every net that the edits create. The router takes
# its overflow iterations here, where the incremental route is set up, and not at its end.
remove_fillers
global_route -start_incremental -congestion_iterations $::env(ECO_GRT_ITERATIONS) -verbose

# Clock pins over the slew limit
# The slow sinks of a clock net move to a clone of the net's driver, placed among them and fed from
# the driver's input, so that they stay at the same level of the tree. A buffer below the driver
# would clock port registers late against the port-skew limit. A clock gate is upsized instead,
# since a clone would need its enable too. The limit at SS (65 ps) leaves a margin under sign-off's
# 60 ps at TT, which reads about 73 ps at SS.
set clock_slew_limit 65.0
set clock_upsize {
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
}
proc worst_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [format "%.1f ps at %s" $worst $worst_pin]
}

# Clone a driver at the centre of the loads that it takes over
# The legalization below finds the clone's site.
proc unique_name {prefix} {
  global block
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL" || [$block findNet "${prefix}_net_$index"] ne "NULL"} {
    incr index
  }
  return "${prefix}_$index"
}
proc clone_driver {driver_inst input_net loads prefix sig_type} {
  global block
  set name [unique_name $prefix]
  set clone [odb::dbInst_create $block [$driver_inst getMaster] $name]
  set clone_net [odb::dbNet_create $block "${name}_net"]
  if {$sig_type ne "SIGNAL"} {
    $clone_net setSigType $sig_type
  }
  foreach iterm [$clone getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $clone_net
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    $iterm disconnect
    $iterm connect $clone_net
  }
  $clone setLocation [expr {int($sum_x / [llength $loads])}] [expr {int($sum_y / [llength $loads])}]
  $clone setPlacementStatus PLACED
  return $clone
}

set slow_sinks [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > $clock_slew_limit} {
    dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
  }
}

# Move clock buffers with a slow input the same way
# A leaf buffer far from its driver delays every register on its leaf, which breaks the port-skew
# limit at the bank's port registers.
set clock_buffer_slew_limit 100.0
set slow_buffers 0
foreach cell [get_cells -hierarchical *] {
  if {![regexp {^(BUF|INV|CKINV)} [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[sta::is_clock $pin] && [get_property $pin slew_max_rise] > $clock_buffer_slew_limit} {
      dict lappend slow_sinks [get_full_name [get_nets -of_objects $pin]] $pin
      incr slow_buffers
    }
  }
}
puts "eco: $slow_buffers clock buffer inputs over $clock_buffer_slew_limit ps at SS"
puts "eco: worst clock pin slew at SS before the clock edits [worst_clock_pin_slew]"
set cloned 0
set upsized 0
set dbu [$block getDbUnitsPerMicron]
dict for {net pins} $slow_sinks {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction==output"]
  if {[llength $driver] != 1} {
    puts "eco: clock net $net, [llength $pins] slow loads, no single driving cell pin; left alone"
    continue
  }
  set driver_inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [$driver_inst getMaster]
  if {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
    set input_net NULL
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$input_net eq "NULL"} {
      error "eco: clock driver [$driver_inst getName] has no input net"
    }
    set loads {}
    foreach pin $pins {
      lappend loads [sta::sta_to_db_pin $pin]
    }
    set clone [clone_driver $driver_inst $input_net $loads clock_clone CLOCK]
    set location [$clone getLocation]
    puts [format "eco: clock net %s, %d slow loads moved to %s (%s) at %.2f %.2f um" \
      $net [llength $pins] [$clone getName] [$master getName] \
      [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
    incr cloned
  } elseif {[dict exists $clock_upsize [$master getName]]} {
    set bigger [dict get $clock_upsize [$master getName]]
    replace_cell [get_cells -of_objects $driver] $bigger
    puts "eco: clock net $net, [llength $pins] slow loads, gate [$driver_inst getName]\
      [$master getName] -> $bigger"
    incr upsized
  } else {
    puts "eco: clock net $net, [llength $pins] slow loads, driver [$master getName]; left alone"
  }
}
puts "eco: $cloned clock drivers cloned, $upsized clock gates upsized"

# Split long repeater nets
# The repair sizes repeaters but does not split their loads. A buffer with 32 loads or more on the
# 300 worst paths within the setup margin gets clones for groups of at most 24 loads, taken in
# order of x. A buffer whose far loads see over 200 ps of slew at SS is split in two by x, whatever
# its load count, since the repair leaves such nets as they are.
set split_fanout 32
set split_group 24
set split_slew 200.0
set split_nets [dict create]
proc worst_load_slew {net} {
  set worst 0.0
  foreach load [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
  return $worst
}
foreach net [get_nets -hierarchical *] {
  set drivers [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1 || [sta::is_clock $drivers]} {
    continue
  }
  if {![regexp {^BUF} [get_property [get_cells -of_objects $drivers] ref_name]]} {
    continue
  }
  set slew [worst_load_slew $net]
  if {$slew > $split_slew && [llength [get_pins -of_objects $net -filter "direction==input"]] >= 2} {
    dict set split_nets [get_full_name $drivers] 2
    puts [format "eco: %s drives loads at up to %.1f ps of slew" [get_full_name $drivers] $slew]
  }
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 300 -endpoint_path_count 1 \
    -slack_max $eco_setup_margin] {
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![regexp {^BUF} [get_property $cell ref_name]]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] >= $split_fanout &&
        ![dict exists $split_nets [get_full_name $pin]]} {
      dict set split_nets [get_full_name $pin] 1
    }
  }
}
set clones 0
foreach pin_name [dict keys $split_nets] {
  set driver [sta::sta_to_db_pin [get_pins $pin_name]]
  set driver_inst [$driver getInst]
  set input_net NULL
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }
  set loads {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm ne $driver} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {[$box xMin] + [$box xMax]}] $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  set count [llength $loads]
  set groups [expr {max(($count + $split_group - 1) / $split_group, [dict get $split_nets $pin_name])}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set group 1} {$group < $groups} {incr group} {
    set iterms {}
    foreach load [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]] {
      lappend iterms [lindex $load 1]
    }
    set clone [clone_driver $driver_inst $input_net $iterms split_clone SIGNAL]
    puts "eco: [$driver_inst getName] ([[$driver_inst getMaster] getName], $count loads): [llength $iterms]\
      loads moved to [$clone getName]"
    incr clones
  }
}
puts "eco: [dict size $split_nets] repeater nets split, $clones clones"
global_connect

# Read the extraction again for every net whose pins are unchanged
# The resizer estimates anew each net of a cell that it resizes, which would time a routed net by
# its estimate. A resized cell keeps its pins' names, so the extracted wires of its nets still
# stand. The nets whose pins changed keep their estimates.
proc read_unchanged_spef {} {
  global block before_names
  set unchanged [dict create]
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $before_names $name] && [dict get $before_names $name] eq [net_pin_names $net]} {
      dict set unchanged [string map {\\ ""} $name] 1
    } else {
      incr changed
    }
  }
  set in [open $::env(RESULTS_DIR)/6_final.spef]
  set path $::env(RESULTS_DIR)/5_4_eco_unchanged.spef
  set out [open $path w]
  set names [dict create]
  set in_header 1
  set keep 0
  set kept 0
  set left_out 0
  while {[gets $in line] >= 0} {
    if {[string match {[*]D_NET *} $line]} {
      set in_header 0
      set token [lindex [split $line " "] 1]
      if {[dict exists $names $token]} {
        set name [dict get $names $token]
      } else {
        set name [string map {\\ ""} $token]
      }
      set keep [dict exists $unchanged $name]
      if {$keep} {
        incr kept
      } else {
        incr left_out
      }
    } elseif {$in_header} {
      if {[regexp {^([*][0-9]+) (\S+)$} $line match token name]} {
        dict set names $token [string map {\\ ""} $name]
      }
      puts $out $line
      continue
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  if {$kept == 0} {
    error "eco: no extracted net matched the database's unchanged nets"
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $path
  }
  puts "eco: extracted wires read again for $kept unchanged nets; $left_out extracted nets left out,\
    $changed nets changed or new and estimated"
}

# Estimate the changed nets and read the extraction over the rest
# Without an estimate, a net that the ECO makes would have no wire until the next extraction. The
# estimate comes after the clock edits, since the repair stops with EST-0104 on a database edited
# after its estimate. Signal wires are scaled to what the level's extraction reads
# (ECO_WIRE_R_SCALE, ECO_WIRE_C_SCALE), slightly to the slow side. Clock wires keep their own
# estimate.
set eco_wire_r_scale $::env(ECO_WIRE_R_SCALE)
set eco_wire_c_scale $::env(ECO_WIRE_C_SCALE)
puts "eco: estimated signal wires at $eco_wire_r_scale times the platform's resistance and\
  $eco_wire_c_scale times its capacitance"

# Scale the platform's signal values (3.23151e-2 kohm/um and 1.73323e-1 fF/um)
set_wire_rc -signal -resistance [expr {3.23151e-2 * $eco_wire_r_scale}] \
  -capacitance [expr {1.73323e-1 * $eco_wire_c_scale}]
estimate_parasitics -placement
read_unchanged_spef
report_eco_slack estimated

# Read the extraction again over a new estimate
# Each repair keeps a list of nets to estimate when it next starts, which overwrites the extraction
# read over the old estimate.
proc reestimate_and_read_spef {} {
  estimate_parasitics -placement
  read_unchanged_spef
}

# Repair slew and capacitance, setup, then hold, in two passes
# The HB delay cells are freed as in the clock tree step.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

# Repair setup, without buffering where the route stops the rebuffering
# Rebuffering reads the incremental global route, and stops with RSZ-0074 on a net whose route
# reaches fewer pins than the net has. The error comes before any edit, so the repair goes on
# without buffering.
proc eco_setup_repair {buffering} {
  global eco_setup_margin
  set options [list -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffer_removal -verbose]
  if {!$buffering} {
    lappend options -skip_buffering
  }
  if {[catch {repair_timing {*}$options} message]} {
    if {!$buffering || ![string match *RSZ-0074* $message]} {
      error $message
    }
    puts "eco: setup repair stopped ($message); repaired again without buffering"
    repair_timing {*}$options -skip_buffering
  }
}

# Buffer removal is skipped, since the incremental global route cannot merge the routes of two
# merged nets (GRT-0703). Hold repair keeps the setup margin, so that the routed wires still meet
# setup.
foreach pass {1 2} {
  if {$pass == 1} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  }
  eco_setup_repair [expr {$pass == 1}]
  report_eco_slack "setup$pass"
  reestimate_and_read_spef
  report_eco_slack "sreread$pass"
  repair_timing -hold -hold_margin 5 -setup_margin $eco_setup_margin -verbose
  report_eco_slack "pass$pass"
  reestimate_and_read_spef
  report_eco_slack "reread$pass"
}

# Legalize the new and resized cells
# The cells that the repair left as they were are locked, so that their nets keep their routes.
# Where a cell then finds no site (DPL-0036), the locked cells within 3 um of a new or resized cell
# are freed and the legalization runs again, and after a second failure every cell is freed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $placed_before $name] &&
      [dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
proc eco_legalize {} {
  if {[catch {detailed_placement} message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "eco: legalization failed ($message)"
    return 0
  }
  return 1
}
if {![eco_legalize]} {
  set free_distance [expr {3 * $dbu}]
  set bin_size [expr {5 * $dbu}]
  set moving [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set box [$inst getBBox]
      for {set x [expr {([$box xMin] - $free_distance) / $bin_size}]} \
          {$x <= ([$box xMax] + $free_distance) / $bin_size} {incr x} {
        for {set y [expr {([$box yMin] - $free_distance) / $bin_size}]} \
            {$y <= ([$box yMax] + $free_distance) / $bin_size} {incr y} {
          dict lappend moving "$x,$y" [list [expr {[$box xMin] - $free_distance}] \
            [expr {[$box yMin] - $free_distance}] [expr {[$box xMax] + $free_distance}] \
            [expr {[$box yMax] + $free_distance}]]
        }
      }
    }
  }
  set freed 0
  foreach inst $locked {
    set box [$inst getBBox]
    set bin "[expr {[$box xMin] / $bin_size}],[expr {[$box yMin] / $bin_size}]"
    if {![dict exists $moving $bin]} {
      continue
    }
    foreach area [dict get $moving $bin] {
      lassign $area x_min y_min x_max y_max
      if {[$box xMax] >= $x_min && [$box xMin] <= $x_max && [$box yMax] >= $y_min && [$box yMin] <= $y_max} {
        $inst setPlacementStatus PLACED
        incr freed
        break
      }
    }
  }
  puts "eco: $freed locked cells within 3 um of a new or resized cell freed"
  if {![eco_legalize]} {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    puts "eco: every cell freed"
    detailed_placement
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_eco_slack repaired
report_check_types -max_slew -max_capacitance -violators

# Destroy the wires of every changed or moved net and of the access list's nets
# The access list holds the nets that the detailed router named in an earlier session of this
# round (eco_route.tcl).
set access_list $::env(RESULTS_DIR)/5_4_eco_access_nets.txt
set access_nets {}
if {[file exists $access_list]} {
  set stream [open $access_list]
  set access_nets [split [string trim [read $stream]] \n]
  close $stream
}
set changed 0
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name from the access list"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "eco: wires of $name destroyed (access list)"
    incr changed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets rerouted"

# Route the changed nets globally
# A level whose global route is resistance-aware routes them so too.
set eco_route_options {}
set route_args {}
if {[info exists ::env(GLOBAL_ROUTE_ARGS)]} {
  set route_args $::env(GLOBAL_ROUTE_ARGS)
}
if {[lsearch -exact $route_args -resistance_aware] >= 0} {
  lappend eco_route_options -resistance_aware
  set index [lsearch -exact $route_args -critical_nets_percentage]
  if {$index >= 0} {
    lappend eco_route_options -critical_nets_percentage [lindex $route_args [expr {$index + 1}]]
  }
}
# The router takes every routed wire as an obstruction, so the changed nets see far less room than
# in the stage's own global route. The overflow left after ECO_GRT_ITERATIONS is the detailed
# router's to clear.
global_route -end_incremental -allow_congestion -verbose {*}$eco_route_options

# Save the guides and route the changed nets in detail
# A level whose detailed route needs more memory than this session leaves free
# (ECO_ROUTE_IN_SESSION = 0) routes them in a session of its own (eco_route.tcl).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
if {$::env(ECO_ROUTE_IN_SESSION)} {
  set eco_in_session 1
  source [file dirname [info script]]/eco_route.tcl
}
