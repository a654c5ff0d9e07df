# Threshold flavour share over both levels

set top_file $::env(PHYS_TOP_ODB)
set bank_file $::env(PHYS_BANK_ODB)
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "vt_share: FAIL $message"
}

proc finish {} {
  global failures
  if {[llength $failures] == 0} {
    puts "vt_share: PASS"
    exit 0
  }
  puts "vt_share: FAIL ([llength $failures] problems)"
  exit 1
}

proc count_flavours {block} {
  set counts {SLVT 0 LVT 0 RVT 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      continue
    }
    switch -regexp -- $name {
      {_ASAP7_75t_SL$} { dict incr counts SLVT }
      {_ASAP7_75t_L$} { dict incr counts LVT }
      {_ASAP7_75t_R$} { dict incr counts RVT }
      default { dict incr counts other }
    }
  }
  return $counts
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

# Count both levels
puts "vt_share: reading $top_file"
read_db $top_file
set top [ord::get_db_block]
set top_counts [count_flavours $top]
set banks 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "hcs_bank"} {
    incr banks
  }
}
if {$banks != 8} {
  fail "[$top getName] holds $banks instances of hcs_bank, not 8"
  finish
}
puts "vt_share: reading $bank_file"
set bank_db [odb::dbDatabase_create]
odb::read_db $bank_db $bank_file
set bank_counts [count_flavours [[$bank_db getChip] getBlock]]

# Write the table
# Fill, decap and tap cells are left out, and each bank counts eight times.
set all_counts {}
foreach flavour {SLVT LVT RVT other} {
  dict set all_counts $flavour [expr {[dict get $top_counts $flavour] + 8 * [dict get $bank_counts $flavour]}]
}
puts [format "  %-14s %8s %8s %8s %8s %8s %7s" level SLVT LVT RVT other cells SLVT%]
foreach {label counts} [list "top" $top_counts "bank (one)" $bank_counts "top + 8 banks" $all_counts] {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
  puts [format "  %-14s %8d %8d %8d %8d %8d %6.1f%%" $label {*}[dict values $counts] $total $share]
}
if {[dict get $all_counts other] > 0} {
  fail "[dict get $all_counts other] cells of no known threshold flavour"
}
set total [tcl::mathop::+ {*}[dict values $all_counts]]
set share [expr {$total ? 100.0 * [dict get $all_counts SLVT] / $total : 0.0}]
if {$total == 0} {
  fail "no standard cells"
} elseif {$share > 28.0} {
  fail [format "SLVT share %.1f%% over 28%%" $share]
}
puts "  limit 28% SLVT over both levels"
finish
