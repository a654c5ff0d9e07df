# Scan stitch by location

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
      }
      return $net
    }
  }
  error "scan stitch: [$inst getName] has no output"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Trace a clock pin back through gates and buffers to its port
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set iterm $term
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}
set flop_total 0
dict for {root flops} $domains {
  incr flop_total [llength $flops]
}
if {$flop_total == 0} {
  error "scan stitch: no scan flops"
}

# Share the chains among the domains
# SCAN_DOMAIN_CHAINS, where set, fixes each domain's chain count and their order on the ports.
# Otherwise each domain gets chains in proportion to its flops, at least one, none over the limit.
if {[info exists ::env(SCAN_DOMAIN_CHAINS)] && $::env(SCAN_DOMAIN_CHAINS) ne ""} {
  set shares $::env(SCAN_DOMAIN_CHAINS)
  if {[lsort [dict keys $shares]] ne [lsort [dict keys $domains]]} {
    error "scan stitch: domains [dict keys $domains], but SCAN_DOMAIN_CHAINS names [dict keys $shares]"
  }
  set ordered {}
  foreach root [dict keys $shares] {
    dict set ordered $root [dict get $domains $root]
  }
  set domains $ordered
  set assigned [tcl::mathop::+ {*}[dict values $shares]]
  if {$assigned != $chain_count} {
    error "scan stitch: SCAN_DOMAIN_CHAINS gives $assigned chains, SCAN_CHAINS $chain_count"
  }
} else {
  set shares {}
  set assigned 0
  dict for {root flops} $domains {
    set share [expr {max(1, int(round(double([llength $flops]) * $chain_count / $flop_total)))}]
    set share [expr {max($share, int(ceil(double([llength $flops]) / $max_length)))}]
    dict set shares $root $share
    incr assigned $share
  }
  if {$assigned != $chain_count} {
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {root flops} $domains {llength $flops}]] 0]
    dict incr shares $largest [expr {$chain_count - $assigned}]
  }
}

# Keep the flops of one clock gate together
# With SCAN_GROUP_BY_GATE = 1, a strip's flops keep their location order within each clock gate,
# and the gates follow each other in the order of their first flop, so a chain crosses from one
# gated branch of the tree to another once per gate rather than at every other link. A scan link
# between two branches carries their skew as hold to repair: ordered by location alone, the top
# took 12,057 hold buffers, nearly all on such links (run r020).
set group_by_gate [expr {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)}]

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}

proc gate_order {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate_of $flop] $flop
  }
  return [concat {*}[dict values $groups]]
}

# Order each chain by location
# A domain is cut into strips of equal flop count from west to east. Each chain runs north
# up the west half of its strip and back south down the east half, so it starts and ends
# near the south edge, where the scan ports are.
set chains {}
dict for {root flops} $domains {
  set share [dict get $shares $root]
  set by_x [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $flops]
  set count [llength $by_x]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $count / $share}]
    set last [expr {($strip + 1) * $count / $share - 1}]
    set members [lrange $by_x $first $last]
    set half [expr {[llength $members] / 2}]
    set west [lrange $members 0 [expr {$half - 1}]]
    set east [lrange $members $half end]
    set north [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $west]
    set south [lsort -decreasing -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $east]
    set ordered [concat $north $south]
    if {$group_by_gate} {
      set ordered [gate_order $ordered]
    }
    lappend chains [list $root $ordered]
  }
}

# Find the net behind a scan input port, past its port buffer
proc scan_in_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [output_net [[lindex $loads 0] getInst]]
  }
  return $net
}

# Free a scan output port from its tie cell and return the pin to drive
proc scan_out_sink {bterm} {
  set net [$bterm getNet]
  set sink $bterm
  set driver [driver_of $net]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set sink $iterm
      }
    }
    set net [$sink getNet]
    set driver [driver_of $net]
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan stitch: [$bterm getName] is driven by [$tie getName], not a tie cell"
    }
    $sink disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  } elseif {$net ne "NULL"} {
    $sink disconnect
  }
  return $sink
}

# Buffer a scan output port and return the buffer's input
# The ports are tied in the netlist, so the placer's port buffering passed them by. The
# buffer takes the chain's last flop's flavour and sits at the port.
proc scan_out_buffer {bterm flop} {
  set block [ord::get_db_block]
  regsub {^.*(_ASAP7_75t_.*)$} [[$flop getMaster] getName] {BUFx2\1} master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan stitch: no master $master_name"
  }
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {[^0-9]} $name {}]"]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_port"]
  }
  [$buffer findITerm Y] connect $net
  $bterm connect $net

  # Place it at the port, inside the core
  set site [[lindex [$block getRows] 0] getSite]
  set core [$block getCoreArea]
  set pin_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
  set x [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Stitch the chains to the scan ports
# Chain i takes scan_in and scan_out [SCAN_FIRST_PORT + i].
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set index 0
foreach chain $chains {
  lassign $chain root flops
  if {[llength $flops] > $max_length} {
    error "scan stitch: chain $index has [llength $flops] flops, over $max_length"
  }
  set port [expr {$first_port + $index}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan stitch: no scan_in or scan_out port $port for chain $index"
  }
  set previous [scan_in_net $scan_in]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop]
  }
  set sink [scan_out_sink $scan_out]
  if {$sink eq $scan_out} {
    set sink [scan_out_buffer $scan_out [lindex $flops end]]
  }
  $sink connect $previous
  puts [format "Scan chain %d: %4d flops on %s, port %d" $index [llength $flops] $root $port]
  incr index
}
if {$index != $chain_count} {
  error "scan stitch: $index chains built, $chain_count wanted"
}
global_connect
