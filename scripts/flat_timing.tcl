# Flat timing across both levels

# make flat-timing runs this once per corner and mode, first on the bank alone (FLAT_DESIGN
# hcs_bank, no FLAT_BANK_*), which writes FLAT_BOUNDARY, then on both levels flat, which reads it.
# Each run times setup and hold at its corner.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set design $::env(FLAT_DESIGN)
set report_file $::env(FLAT_REPORT)
set boundary_file $::env(FLAT_BOUNDARY)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "flat_timing: FAIL $message"
}

proc finish {} {
  global failures report
  if {[llength $failures] == 0} {
    puts $report "\nResult: PASS"
    puts "flat_timing: PASS"
    close $report
    exit 0
  }
  puts $report "\nResult: FAIL"
  foreach message $failures {
    puts $report "  $message"
  }
  close $report
  puts "flat_timing: FAIL ([llength $failures] problems)"
  exit 1
}

proc pins_connected {pin} {
  set pins [list $pin]
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend pins [$iterator next]
  }
  $iterator finish
  return $pins
}

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Flat timing of $design, mode $mode, corner $corner"

# Check the inputs
switch $corner {
  SS { set role slow }
  FF { set role fast }
  default { fail "corner $corner is neither SS nor FF"; finish }
}
set hierarchical [expr {[info exists ::env(FLAT_BANK_NETLIST)] && $::env(FLAT_BANK_NETLIST) ne ""}]
set libraries [concat $::env(FLAT_LIBS) $::env(FLAT_REGFILE_LIB)]
set inputs [concat $libraries $::env(FLAT_NETLIST) $::env(FLAT_SPEF) $::env(FLAT_SDC) $::env(FLAT_BUDGETS)]
if {$hierarchical} {
  lappend inputs $::env(FLAT_BANK_NETLIST) $::env(FLAT_BANK_SPEF)
}
if {[llength $libraries] < 2} {
  fail "no kit Liberty given"
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing input $path"
  }
  puts $report "Input: $path"
}
if {[llength $failures]} {
  finish
}

# Read the budgets
# Each [[timing.port]] entry of the bank's sign-off configuration names its modes, and gives
# its budgets in ns or in percent of the clock period.
set budget_text [read [set budget_channel [open $::env(FLAT_BUDGETS)]]]
close $budget_channel
set budget_entries {}
foreach entry [lrange [split [string map {"[[" "\x01"} $budget_text] "\x01"] 1 end] {
  if {[string match {timing.port]]*} $entry] && [regexp {modes\s*=\s*\[([^\]]*)\]} $entry -> modes]
      && [string match "*\"$mode\"*" $modes]} {
    set budget_entries $entry
  }
}
if {$budget_entries eq ""} {
  fail "no bank port budget for mode $mode in $::env(FLAT_BUDGETS)"
  finish
}

# Read Liberty and netlists
# The bank's own Liberty view is not read, so each u_bankN links to the bank's gates.
puts "flat_timing: reading Liberty for $corner"
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}
puts "flat_timing: reading netlists"
if {[catch {
  read_verilog $::env(FLAT_NETLIST)
  if {$hierarchical} {
    read_verilog $::env(FLAT_BANK_NETLIST)
  }
  link_design $design
} message]} {
  fail "netlist: $message"
  finish
}

# Find the banks
set banks {}
set iterator [[sta::top_instance] child_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[get_name [$instance cell]] eq "hcs_bank"} {
    dict set banks [get_full_name $instance] $instance
  }
}
$iterator finish
if {$hierarchical} {
  if {[lsort [dict keys $banks]] ne [lsort {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}]} {
    fail "bank instances found: [dict keys $banks], not u_bank0 to u_bank7"
    finish
  }
  dict for {name instance} $banks {
    if {[$instance is_leaf]} {
      fail "$name is a leaf cell, not linked to the bank netlist"
    }
  }
} elseif {$design eq "hcs_bank"} {
  set banks [dict create {} [sta::top_instance]]
} else {
  fail "$design has no bank netlist to link"
  finish
}

# Check every leaf cell has Liberty
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 5} {
      fail "[get_full_name $cell] ([get_name [$cell cell]]) has no Liberty"
    }
  }
}
if {$unlinked > 5} {
  fail "$unlinked cells without Liberty in all"
}
set leaf_count [llength [get_cells -hierarchical *]]
puts $report "Cells: $leaf_count leaf instances, [dict size $banks] bank instances"

# Read the parasitics
puts "flat_timing: reading parasitics"
if {[catch {
  read_spef $::env(FLAT_SPEF)
  if {$hierarchical} {
    foreach name [lsort [dict keys $banks]] {
      read_spef -path $name $::env(FLAT_BANK_SPEF)
    }
  }
} message]} {
  fail "parasitics: $message"
  finish
}

# Read the constraints
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $role
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
puts "flat_timing: reading $::env(FLAT_SDC) in mode $mode"
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  fail "constraints: $message"
  finish
}

# Widen the register file derate
# The top's SDC cannot name the register files, which are not in its synthesis libraries. The
# bank's own SDC gives their typical-only view 10% each way, so the same is set here.
if {$hierarchical} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
}

# Check the annotation
# Drivers with no load (the tree's dummy loads) have nothing to annotate and are skipped. Up to
# 0.1% of the loaded drivers may stay unannotated, and as many partially annotated, for tie cells
# and nets that extraction joins under another name. A net that crosses into a bank shows as
# partially annotated when the two SPEF files do not meet at the bank pin.
puts "flat_timing: checking parasitic annotation"
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set reading 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found [0-9]+ unannotated} $line]} {
    set reading 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set reading 0
    continue
  }
  set name [string trim $line]
  if {!$reading || $name eq ""} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [[sta::top_instance] find_pin $name]
  }
  if {$pin eq "NULL"} {
    incr unannotated
    continue
  }
  foreach other [pins_connected $pin] {
    if {[$other is_load]} {
      incr unannotated
      break
    }
  }
}
set partial 0
regexp {Found ([0-9]+) partially} $annotation -> partial
set drivers 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_leaf] && [$pin is_driver]} {
    incr drivers
  }
}
set tolerance [expr {int(0.001 * $drivers)}]
puts $report [format "Parasitics: %d of %d loaded drivers unannotated (at most %d), %d partially" \
  $unannotated $drivers $tolerance $partial]
if {$unannotated > $tolerance} {
  fail "$unannotated unannotated drivers, more than $tolerance"
}
if {$partial > $tolerance} {
  fail "$partial partially annotated drivers, more than $tolerance"
}

# Read the bank's own boundary
# The bank alone writes, for setup and for hold, the clock arrival at its tree's root and the
# worst arrival and required time at its ports, as its SDC sets them. Flat, each copy is compared
# with those after the shift of its clock root, so each figure below is the port delay that the
# top puts on the bank, on the scale of the bank's budgets. The wire between the outside cell and the bank pin is left out of
# the figure, and only the flat slack covers it.
if {$hierarchical} {
  if {![file readable $boundary_file]} {
    fail "missing bank boundary $boundary_file (run the bank alone first)"
    finish
  }
  set boundary_channel [open $boundary_file]
  set alone_checks [read $boundary_channel]
  close $boundary_channel
}

# Take the clock period
set period [get_property [get_clocks clk] period]

# Set the budgets
set input_budget {}
set output_budget {}
foreach direction {input output} {
  if {[regexp "${direction}_ns\\s*=\\s*\\\[\\s*(\[0-9.\]+)\\s*,\\s*(\[0-9.\]+)\\s*\\\]" $budget_entries -> low high]} {
    set ${direction}_budget [list [expr {1000.0 * $low}] [expr {1000.0 * $high}]]
  } elseif {[regexp "${direction}_pct\\s*=\\s*\\\[\\s*(\[0-9.\]+)\\s*,\\s*(\[0-9.\]+)\\s*\\\]" $budget_entries -> low high]} {
    set ${direction}_budget [list [expr {$low * $period / 100.0}] [expr {$high * $period / 100.0}]]
  } else {
    fail "no $direction budget for mode $mode"
    finish
  }
}
puts $report [format "Bank budgets after the mean clock arrival at the bank's registers: input %.0f to %.0f ps, output %.0f to %.0f ps" \
  {*}$input_budget {*}$output_budget]

# Sort the clock pins
set clock_pins {top {} regfile {}}
dict for {name instance} $banks {
  dict set clock_pins $name {}
}
foreach pin [all_registers -clock_pins] {
  set pin_name [get_full_name $pin]
  set group top
  dict for {name instance} $banks {
    if {[string match "$name/*" $pin_name] || $name eq ""} {
      set group $name
    }
  }
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set group regfile
  }
  dict lappend clock_pins $group $pin
}

# Measure the clock arrivals
proc arrival_statistics {pins property} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {$total / [llength $values]}]]
}

# Time setup and hold
# Setup takes the late arrivals and hold the early ones, at this corner's delays.
set details {}
set boundary_out {}
foreach {delay_type check} {max setup min hold} {
  # Find the overall worst slack
  puts "flat_timing: timing $check"
  set worst ""
  foreach path_end [find_timing_paths -path_delay $delay_type -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  if {$worst eq ""} {
    fail "no constrained $check path"
    continue
  }
  set worst_slack [expr {1e12 * [$worst slack]}]
  puts $report [format "Worst %s slack: %.1f ps, %s to %s" $check $worst_slack \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  if {$worst_slack < 0} {
    fail [format "worst %s slack %.1f ps" $check $worst_slack]
  }

  # Measure the clock arrivals
  puts "flat_timing: clock arrivals"
  set arrival_property arrival_${delay_type}_rise
  puts $report [format "\nClock arrival at register clock pins (%s, ps)" [string map {_rise ""} $arrival_property]]
  # OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift mode
  # the registers behind the gates have no arrival here, and are counted apart.
  puts $report [format "  %-16s %6s %8s %8s %8s %10s" group pins min max mean "no clock"]
  set means {}
  set all_values {}
  foreach group [concat top [lsort [dict keys $banks]] regfile] {
    set pins [dict get $clock_pins $group]
    if {[llength $pins] == 0} {
      continue
    }
    lassign [arrival_statistics $pins $arrival_property] count low high mean
    set label [expr {$group eq "" ? $design : $group}]
    if {$group eq "regfile"} {
      set label "register files"
    }
    puts $report [format "  %-16s %6d %8.1f %8.1f %8.1f %10d" $label $count $low $high $mean \
      [expr {[llength $pins] - $count}]]
    dict set means $group $mean
    lappend all_values $low $high
  }
  set group_means [dict values $means]
  puts $report [format "  Spread over all groups %.1f ps, between group means %.1f ps" \
    [expr {[tcl::mathfunc::max {*}$all_values] - [tcl::mathfunc::min {*}$all_values]}] \
    [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]]

  # Time each bank boundary
  set all_registers [all_registers -cells]
  set all_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
  puts $report [format "\n%s slack at each bank boundary, and effective port delays (ps)" [string totitle $check]]
  puts $report [format "  %-10s %9s %9s %9s %9s %-24s %9s %-24s" bank into "out of" inside input "(port)" output "(port)"]
  foreach name [lsort [dict keys $banks]] {
    set instance [dict get $banks $name]
    set label [expr {$name eq "" ? $design : $name}]
    puts "flat_timing: boundary of $label"
    set prefix [expr {$name eq "" ? "" : "$name/"}]

    # Collect the boundary pins
    set into {}
    set out_of {}
    set clock_pin ""
    set iterator [$instance pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[get_name [$pin port]] eq "clk"} {
        set clock_pin $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend into $pin
      } else {
        lappend out_of $pin
      }
    }
    $iterator finish

    # Measure the clock root
    set root_name ""
    set root_arrival ""
    foreach other [pins_connected $clock_pin] {
      if {[$other is_leaf] && [$other is_load] && [string match "$prefix*" [get_full_name $other]]} {
        set arrival [get_property $other arrival_${delay_type}_rise]
        if {[string is double -strict $arrival] && ($root_arrival eq "" || $arrival > $root_arrival)} {
          set root_arrival $arrival
          set root_name [string range [get_full_name $other] [string length $prefix] end]
        }
      }
    }
    if {$root_name eq ""} {
      fail "$label: no clock arrival at its clock root"
      continue
    }

    # Find the worst arrival and required time outside
    set input_arrival ""
    set input_port ""
    set output_required ""
    set output_port ""
    foreach pin [concat $into $out_of] {
      set is_input [expr {[get_property $pin direction] eq "input"}]
      foreach other [pins_connected $pin] {
        if {!([$other is_top_level_port] || ([$other is_leaf] && ![string match "$prefix*" [get_full_name $other]]))} {
          continue
        }
        foreach edge {rise fall} {
          set arrival [get_property $other arrival_${delay_type}_$edge]
          set slack [get_property $other slack_${delay_type}_$edge]
          if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
          }
          if {$is_input && [$other is_driver]} {
            if {$input_arrival eq "" || ($delay_type eq "max" ? $arrival > $input_arrival : $arrival < $input_arrival)} {
              set input_arrival $arrival
              set input_port [get_name [$pin port]]
            }
          } elseif {!$is_input && [$other is_load] && [string is double -strict $slack] && abs($slack) < 1e6} {
            set required [expr {$delay_type eq "max" ? $arrival + $slack : $arrival - $slack}]
            if {$output_required eq "" || ($delay_type eq "max" ? $required < $output_required : $required > $output_required)} {
              set output_required $required
              set output_port [get_name [$pin port]]
            }
          }
        }
      }
    }

    # Compare with the bank alone
    set shift 0.0
    set reference_input $input_arrival
    set reference_output $output_required
    if {$hierarchical} {
      if {![dict exists $alone_checks $check root]} {
        fail "$label: no $check figures for the bank alone in $boundary_file"
        continue
      }
      set alone [dict get $alone_checks $check]
      set flat_root [get_property [sta::find_pin "$prefix[dict get $alone root]"] arrival_${delay_type}_rise]
      set shift [expr {$flat_root - [dict get $alone root_arrival]}]
      set reference_input [dict get $alone input_arrival]
      set reference_output [dict get $alone output_required]
    } else {
      dict set boundary_out $check [list root $root_name root_arrival $root_arrival \
        input_arrival $input_arrival output_required $output_required]
    }
    set budget_index [expr {$delay_type eq "max" ? 1 : 0}]
    set input_delay "-"
    set output_delay "-"
    set verdict ok
    if {$input_arrival ne ""} {
      set input_delay [expr {[lindex $input_budget $budget_index] + $input_arrival - $shift - $reference_input}]
      if {$delay_type eq "max" ? $input_delay > [lindex $input_budget 1] + 0.05 : $input_delay < [lindex $input_budget 0] - 0.05} {
        set verdict over
        fail [format "%s input %s at %.1f ps, budget %.0f" $label $input_port $input_delay [lindex $input_budget $budget_index]]
      }
      set input_delay [format "%.1f" $input_delay]
    }
    if {$output_required ne ""} {
      if {$delay_type eq "max"} {
        set output_delay [expr {[lindex $output_budget 1] + $reference_output - ($output_required - $shift)}]
      } else {
        set output_delay [expr {[lindex $output_budget 0] - ($output_required - $shift - $reference_output)}]
      }
      if {$delay_type eq "max" ? $output_delay > [lindex $output_budget 1] + 0.05 : $output_delay < [lindex $output_budget 0] - 0.05} {
        set verdict over
        fail [format "%s output %s at %.1f ps, budget %.0f" $label $output_port $output_delay [lindex $output_budget $budget_index]]
      }
      set output_delay [format "%.1f" $output_delay]
    }

    # Find the worst paths
    set slacks {}
    set registers {}
    foreach cell $all_registers {
      if {[string match "$prefix*" [get_full_name $cell]]} {
        lappend registers $cell
      }
    }
    set endpoints $registers
    foreach cell $all_gates {
      if {[string match "$prefix*" [get_full_name $cell]]} {
        lappend endpoints $cell
      }
    }
    foreach {path_label options} [list into [list -through $into] "out of" [list -through $out_of] \
                                inside [list -from $registers -to $endpoints]] {
      set path_end [lindex [find_timing_paths {*}$options -path_delay $delay_type -group_path_count 1] 0]
      if {$path_end eq ""} {
        lappend slacks "-"
        continue
      }
      lappend slacks [format "%.1f" [expr {1e12 * [$path_end slack]}]]
      with_output_to_variable text [list report_checks {*}$options -path_delay $delay_type -group_path_count 1 \
        -digits 1 -fields {cap slew}]
      lappend details "$check, $label $path_label" $text
    }
    set row [format "  %-10s %9s %9s %9s %9s %-24s %9s %-24s %s" $label {*}$slacks \
      $input_delay $input_port $output_delay $output_port $verdict]
    puts $row
    puts $report $row
  }
}

# Keep the bank's own boundary
if {!$hierarchical} {
  set boundary_channel [open $boundary_file w]
  puts $boundary_channel $boundary_out
  close $boundary_channel
}

# Write the worst paths
foreach {label text} $details {
  puts $report "\nWorst $label path"
  puts $report $text
}
puts "flat_timing: report in $report_file"
finish
