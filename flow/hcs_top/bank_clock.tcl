# Bank clock branch

# The banks' clock pins hang on a tree of their own, fed from the clock port beside the
# register tree's root, and delayed so that each bank's registers are clocked with the top's
# registers: the branch's mean arrival is the mean register arrival less the bank's own mean
# insertion delay, read from its slow view. The delay is a chain of buffers at the root.

# Mean insertion delay of the bank's view at SS: the mean of its minimum and maximum clock tree
# paths on the rising edge
proc bank_view_insertion {liberty pin} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "bank_view_insertion: no pin $pin in $liberty"
  }
  set body [string range $text $start [expr {$start + 4000}]]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\"(\[0-9.\]+)\"\\)" \
          $body -> delay]} {
      error "bank_view_insertion: no $type on pin $pin in $liberty"
    }
    lappend delays $delay
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc mean_iterm_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [late_arrival $iterm]}]
  }
  return [expr {$total / [llength $iterms]}]
}

# Put a buffer between a clock net and some of its loads
proc insert_clock_delay {net loads master_name name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  global_connect
  return $buffer
}

proc compare_x {a b} {
  return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1] ? 1 : 0)}]
}

proc attach_bank_clocks {buffer_master delay_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]

  # Root buffer of the branch, beside the register tree's root
  set root_load ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      set root_load $iterm
    }
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] bank_clock_root]
  lassign [box_center [[$root_load getInst] getBBox]] root_x root_y
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  set branch [odb::dbNet_create $block bank_clock]
  $branch setSigType CLOCK
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $branch
  # An H-tree by hand: a buffer between each column's two banks, one between each pair of
  # columns, and the root. The tree builder stopped on this net with CTS-0065 (its
  # characterization table out of range).
  set pins {}
  dict for {name detached} $::macro_clock_pins {
    set inst [$block findInst $name]
    foreach pin $detached {
      lappend pins [$inst findITerm [lindex $pin 0]]
    }
  }
  set level [lsort -command compare_x [lmap iterm $pins {list $iterm {*}[box_center [$iterm getBBox]]}]]
  set depth 0
  while {[llength $level] > 2} {
    set next {}
    foreach {first second} $level {
      set x [expr {([lindex $first 1] + [lindex $second 1]) / 2}]
      set y [expr {([lindex $first 2] + [lindex $second 2]) / 2}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] \
        bank_clock_buffer_${depth}_[llength $next]]
      $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block bank_clock_${depth}_[llength $next]]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      foreach child [list $first $second] {
        set iterm [lindex $child 0]
        $iterm connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
    }
    set level $next
    incr depth
  }
  foreach child $level {
    [lindex $child 0] connect $branch
  }
  global_connect
  estimate_parasitics -placement

  time_bank_branch $delay_master -placement
}

# Free name for a new cell
proc free_inst_name {prefix} {
  set index 0
  while {[[ord::get_db_block] findInst $prefix$index] ne "NULL"} {
    incr index
  }
  return $prefix$index
}

# Delay the banks' branch, or the registers, to the target
# The branch's mean arrival should be the mean register arrival less the bank view's mean insertion
# delay. Buffers are added behind the branch's root while the banks come early, or ahead of the
# register tree's root while they come late. parasitics is -placement or -global_routing.
proc time_bank_branch {delay_master parasitics} {
  set block [ord::get_db_block]
  set root [$block findInst bank_clock_root]
  set branch [[$root findITerm Y] getNet]
  set port_net [[$block findBTerm clk] getNet]
  set root_load ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
      set root_load $iterm
    }
  }
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [$inst findITerm clk]
    }
  }
  lassign [$root getLocation] root_x root_y
  set insertion [bank_view_insertion $::env(BANK_VIEWS)/hcs_bank_slow.lib clk]
  set registers [mean_register_arrival clk]
  set banks [mean_iterm_arrival $pins]
  set target [expr {$registers - $insertion}]
  puts [format "Bank clock target %.1f ps: mean register arrival %.1f ps less the view's %.1f ps; branch %.1f ps" \
    $target $registers $insertion $banks]
  set added 0
  while {abs($banks - $target) > 12.0 && $added < 40} {
    if {$banks < $target} {
      # Another buffer at the branch's root
      set loads [lsearch -all -inline -exact -not [$branch getITerms] [$root findITerm Y]]
      insert_clock_delay $branch $loads $delay_master [free_inst_name bank_clock_delay_] $root_x $root_y
    } else {
      # Another buffer ahead of the register tree's root
      set delay [insert_clock_delay $port_net [list $root_load] $delay_master \
        [free_inst_name register_clock_delay_] $root_x $root_y]
      set root_load [$delay findITerm A]
    }
    incr added
    estimate_parasitics $parasitics
    set registers [mean_register_arrival clk]
    set banks [mean_iterm_arrival $pins]
    set target [expr {$registers - $insertion}]
  }
  puts [format "Bank clock branch after %d delay buffers: target %.1f ps, banks at %.1f ps" $added $target $banks]
  foreach iterm $pins {
    puts [format "  %s clock pin arrival %.1f ps" [[$iterm getInst] getName] [late_arrival $iterm]]
  }
}

# Time the banks' branch again on the global route
# On run r038's global route the branch's BUFx8 and BUFx12 drove its long wires slowly: the banks
# were clocked at 377.3 to 396.7 ps against a target of 348.2 (placement estimate: 289.2 against
# 300.8), and bank 3's outputs set the worst paths (-108.3 ps). With every buffer of the branch a
# BUFx16f they came at 187.0 to 190.8 ps, balanced within 4 ps. The global route must be
# incremental (global_route -start_incremental), since the delay buffers make new nets.
proc retime_bank_branch {tree_master delay_master} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^bank_clock_(buffer|delay)_} [$inst getName]]} {
      replace_cell [$inst getName] $tree_master
    }
  }
  estimate_parasitics -global_routing
  time_bank_branch $delay_master -global_routing
}

# Spread of the registers' clock arrivals at SS: minimum, 5th and 95th percentiles, maximum
proc report_register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "Register clock arrivals on %s at SS over %d registers: min %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, max %.1f ps" \
    $clock $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] [mean_register_arrival $clock] \
    [lindex $arrivals [expr {$count - 1 - $count / 20}]] [lindex $arrivals end]]
}

# Balance the clock gates' branches
# The tree builder balances each clock gate by an estimate of its subtree's delay, and the
# registers behind the gates were clocked 446 to 595 ps at SS, against 491 to 582 ps for the
# ungated ones, with both means within 8 ps of each other (run r036's placement, tree built with
# a cluster diameter of 30 um for the gates). Each gate whose registers come early, by their
# mean, gets buffers ahead of its clock pin, beside it. A gate whose registers come late is
# left as it is.
proc balance_gated_branches {clock delay_master step_ps passes} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_master]
  set added 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set target [mean_register_arrival $clock]
    set inserted 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set gated [$inst findITerm GCLK]
      if {[$gated getNet] eq "NULL"} {
        continue
      }
      set registers {}
      foreach net [register_tree_nets [$gated getNet]] {
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend registers $iterm
          }
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      set mean [mean_iterm_arrival $registers]
      set count [expr {int(($target - $mean) / $step_ps)}]
      lassign [box_center [$inst getBBox]] x y
      for {set i 0} {$i < $count} {incr i} {
        set input [$inst findITerm CLK]
        insert_clock_delay [$input getNet] [list $input] $delay_master gate_clock_delay_$added \
          [expr {$x - [$master getWidth] / 2}] $y
        incr added
        incr inserted
      }
    }
    estimate_parasitics -placement
    puts [format "Gate branch balance pass %d: %d buffers ahead of clock gates, target %.1f ps" $pass $inserted $target]
    report_register_arrivals $clock
    if {$inserted == 0} {
      break
    }
  }
}
