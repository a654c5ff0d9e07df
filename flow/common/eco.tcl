# Timing ECO on a level's routed database
# make bank-eco and make top-eco run it once per round, from the level's 5_route.odb and the last
# finish's extraction (6_final.spef); the level's configuration gives the SDC (BANK_SDC), the
# margins and the scale of the estimated wires (ECO_WIRE_R_SCALE, ECO_WIRE_C_SCALE). Its figures
# below come from the bank unless a run is named.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_before_eco.odb

# Time against the extracted wires of the last finish
# Nothing repairs after detailed routing in the stock flow, and the routed wires into the
# register files' write pins cost up to 70 ps against global route (run r007).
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

# The setup margin stands for what the estimate misses. In run r034's second round the ECO read
# +11.0 ps against a margin of 10, and the extraction after it -28.0 ps: the worst path's hold cell,
# whose driver the repair had swapped to SLVT (so its net was estimated), drives 12.4 fF of routed
# wire to a buffer 7 um away, among the pins on the bank's edge; the next paths, from a queue's head
# to the register files' write data, read 30 ps worse than in the ECO. Run r034's third round, at
# 40 ps, read +40.1 ps in the ECO and -26.7 ps extracted; run r037's fourth round, which read the
# extraction again after each pass, +10.0 ps after the second and -31.4 ps extracted, with the
# estimate at the platform's values. With the estimate scaled (below), its fifth round, at 25 ps,
# read +28.9 ps in the ECO, unchanged by the extraction read after each pass, and -11.5 ps
# extracted after the route of its 240 changed nets: the margin is 40 ps again.
set eco_setup_margin 40

# Note each net's pins before the repair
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
# and each placed cell's master and place
set placed_before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}

# Start the incremental global route ahead of every edit
# In run r028 eight clock splits came before the incremental route started, and the ECO ended with
# unrouted nets. Started first, the incremental route sees every net that the edits create.
# The router takes its overflow iterations and verbosity here, where the incremental route is set up,
# not at its end (ECO_GRT_ITERATIONS; below).
remove_fillers
global_route -start_incremental -congestion_iterations $::env(ECO_GRT_ITERATIONS) -verbose

# Give the slow sinks of a clock net a driver of their own, at the same level of the tree
# Sign-off limits a clock pin's slew to 60 ps at TT. The leaf whose five far sinks read 64.5 ps
# there read 78.5 ps at SS (run r007), so sinks above 65 ps at SS are moved to a clone of their
# net's driver, placed among them and fed from the driver's own input. In run r031 such sinks got
# a buffer of their own below the driver instead, and that extra stage clocked their port
# registers up to 75 ps after the rest, over the sign-off port-skew limit. A larger driver alone
# does not serve: the worst sinks of this bank sit 45 um from their driver and stayed at 159 ps
# with it. A clock gate is upsized instead, since a clone would need its enable too.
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
# A clone of a driving cell, fed from the driver's input net, placed at the centre of the loads
# that it takes over (the legalization below finds its site)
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
# A clock buffer whose input sees more than 100 ps of slew at SS is moved the same way, with the
# other slow loads of its net. After run r041's second round, clkbuf_2_0_0_clk_regs (BUFx12 at
# 45.1, 32.9 um) drove six leaf buffers 28 to 40 um to its west over 123 um of wire; their inputs
# saw 121 to 131 ps, the registers on those leaves were clocked at 307 to 317 ps at SS against 257
# to 288 ps on the other leaves of the register tree (a probe, not committed), and the ingress
# registers among them were over the sign-off port-skew limit (55.7 ps against 47.05).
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

# Split the loads of long repeater nets on the paths within the setup margin
# The bank's register files take their write data through a select that fans out to all five
# lanes, across the bank's width; the repair sizes its repeaters but does not split their loads.
# After run r037's fifth round the worst path ran through wire6795 (BUFx24, 55 loads, 50.9 fF),
# whose wire to the far AO222x2 took 52.4 ps. A probe on that database (not committed) gave each
# buffer that drives 32 loads or more on the 300 worst paths within 40 ps (ten nets, 41 to 72
# loads) clones, fed from its input, for groups of at most 24 loads taken in order of x, placed at
# each group's centre: the ECO's estimate then read +27.2 ps against -11.5 ps (hold -2.9 ps, left
# to hold repair).
# A repeater net whose far loads see a slew over 200 ps at SS in the extraction is split in two
# halves by x, whatever its load count: after run r040's second round the worst path (-80.7 ps)
# ran from the input port er_index[2] through place3311 (BUFx6f, 12 loads, 42.4 fF), whose own
# output slew was 24.1 ps and whose loads saw 351 to 363 ps (118 ps of wire to _21743_/B), over
# the 320 ps limit; two rounds of repair left that net as it was.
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

# Read the extracted wires again for every net whose pins the repair left as they were
# The resizer estimates anew each net of a cell that it resizes. In run r034's third round the ECO
# read +40.1 ps and the extraction after it -26.7 ps: the worst path's repeater had been swapped
# from BUFx6f to BUFx8, and its 49-load net, 51.4 fF once routed, was then timed by its estimate.
# A resized cell keeps its pins' names, so its nets' extracted wires still stand (their cells move
# only by legalization, below). The nets whose pins changed (split by a buffer, or new) are left
# out of the copy and keep their estimates.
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

# Time the nets that the ECO makes or changes by their placement estimate, and the rest by their
# extracted wires
# With the extraction alone, a net that a repair makes has no wire until the next round's
# extraction: run r033's second round put a hold cell on a 14.7 fF wire that it timed as none, and
# its third a 64-load repeater (-145.6 and -53.3 ps at sign-off, against +10.2 ps in the ECO's own
# log). The estimate is made first and the extraction read over it, so the extracted wires stand
# wherever both exist; the resizer then estimates each net that it changes again. On run r033's
# final database, this read -53.3 ps, the extracted figure; repair_design then buffered 13 nets
# against its slew margin (-21.4 ps after it) and repair_timing reached +10.4 ps (a probe, not
# committed). The fillers are gone and the clock edits made by now: repair stops with EST-0104
# (inconsistent parasitics state) on a database edited after the estimate.
# The estimate's signal wires are scaled to what the extraction reads. On run r037's fourth round's
# final database the estimate alone read setup +11.9 ps at SS against -31.4 ps extracted; on its
# worst path the two long nets of the repeaters place2884 and place2883 (19 and 49 loads, 40 um
# apart) were estimated at 36.2 and 30.0 ps of wire delay and extracted at 61.8 and 62.9, and over
# all nets of 2 fF and more the extraction had 1.32 times the estimated capacitance. With the
# platform's signal resistance times 1.5 and capacitance times 1.3 (the bank's configuration), the
# estimate alone read that path at -36.6 ps and the whole bank at -49.6 ps (times 2.0 and 1.3:
# -97.6 and -118.9 ps), so these factors err a little to the slow side on the nets that the repair
# makes or changes.
# Clock wires keep their own M5 estimate.
set eco_wire_r_scale $::env(ECO_WIRE_R_SCALE)
set eco_wire_c_scale $::env(ECO_WIRE_C_SCALE)
puts "eco: estimated signal wires at $eco_wire_r_scale times the platform's resistance and\
  $eco_wire_c_scale times its capacitance"
# The platform's signal values are 3.23151e-2 kohm/um and 1.73323e-1 fF/um.
set_wire_rc -signal -resistance [expr {3.23151e-2 * $eco_wire_r_scale}] \
  -capacitance [expr {1.73323e-1 * $eco_wire_c_scale}]
# Only the nets whose pins the edits above left as they were take their extracted wires: a split
# net keeps its estimate (read over the whole extraction, it would carry its old wire to every load).
estimate_parasitics -placement
read_unchanged_spef
report_eco_slack estimated

# Read the extraction again for the unchanged nets, over a new estimate of every net
# Each repair re-estimates the nets that it visits, and keeps a list of nets to estimate when it
# next starts; read over the old estimate alone, the extraction was then overwritten as the next
# repair began. On run r043's routed top (run r045), with the extraction read again without a new
# estimate, the first hold repair of the first round began at -152.3 ps and ended at -7.2 ps at FF
# by its own figures, and the extraction read again gave -84.0 ps; with the new estimate first, and
# a reading between the setup and hold repairs, it gave -72.8 ps.
proc reestimate_and_read_spef {} {
  estimate_parasitics -placement
  read_unchanged_spef
}

# Repair slew and capacitance, setup, then hold without losing setup; then setup and hold again
# After run r028's ECO, sign-off found 29 pins over the slew limit at SS (worst 0.474 ns against
# 0.32, at a hold buffer's input), which nothing after the tree had repaired.
# The HB delay cells are freed as in the clock tree step.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
# Rebuffering reads the incremental global route, and in run r037's sixth round it stopped twice on
# a net whose route reached fewer pins than the net has (RSZ-0074): a repeater's net 331 iterations
# into the first setup repair, and a gate's net in the second pass's repair_design. The error comes
# while the tree is built, before any edit, so a setup repair that stops on it goes on without
# buffering, and the second pass sizes and swaps cells only.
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
foreach pass {1 2} {
  if {$pass == 1} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  }
  # Buffer removal merges two nets, and the incremental global route could not merge their routes
  # in run r034's first round (GRT-0703, no segment at the pin position), so it is left out.
  eco_setup_repair [expr {$pass == 1}]
  report_eco_slack "setup$pass"
  reestimate_and_read_spef
  report_eco_slack "sreread$pass"
  # Hold repair keeps the setup margin: in run r034's second round's first try, with -setup_margin
  # 0, it took setup from +11.0 to +1.3 ps, which left nothing for the routed wires.
  repair_timing -hold -hold_margin 5 -setup_margin $eco_setup_margin -verbose
  report_eco_slack "pass$pass"
  reestimate_and_read_spef
  report_eco_slack "reread$pass"
}
# Legalize only the new and resized cells
# In run r034's second round, legalizing 25 new hold buffers moved their neighbours by 889 um in
# all, and 1,812 nets had to be routed again (399 in the first round). The cells that the repair
# left as they were are locked while the new ones find their sites.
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_eco_slack repaired
report_check_types -max_slew -max_capacitance -violators

# Destroy the wires of every net whose pins changed or moved, and of the nets on the access list
# (nets that the router named in an earlier session of this round, below)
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

# Route the changed nets
# A level whose global route is resistance-aware routes them so too (neither is since run r040;
# config.mk of the top says why).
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
# The overflow iterations are the level's (ECO_GRT_ITERATIONS, given where the route starts, above).
# The router takes every routed wire as an obstruction, so the changed nets see far less room than
# in the stage's own global route; on the top, where run r043's route left no overflow after 8 of 30
# iterations, the end of the incremental route of the first round's 20,071 nets had not finished
# after over three and a half hours with the default of 50 (run r044), and a second try spent its
# time in the overflow iterations' maze routing (run r045). The overflow left is the detailed
# router's to clear.
global_route -end_incremental -allow_congestion -verbose {*}$eco_route_options
# The database with the ECO's guides is kept, and a level whose detailed route needs the memory
# that this session holds (ECO_ROUTE_IN_SESSION = 0) routes it in a session of its own
# (eco_route.tcl). On run r043's routed top, the detailed route in this session was stopped by the
# machine at 42 GB in its first iteration, with 7 threads (run r045); the session held about 9 GB
# before it started.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_grt.sdc
if {$::env(ECO_ROUTE_IN_SESSION)} {
  set eco_in_session 1
  source [file dirname [info script]]/eco_route.tcl
}
