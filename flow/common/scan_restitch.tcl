# Order each scan chain by clock leaf, once the tree is built
#
# The chains are stitched by location after global placement, before the tree exists, so a
# link often joins two flops on different leaves of the tree, and their skew has to be padded
# as hold: in run r026, 5,170 of the top's hold repairs ended at a scan input. Here each chain
# keeps its flops and its ports, and only their order changes: the flops of one leaf net follow
# each other, so that a link crosses from one leaf to another once per leaf. The leaves of each
# half of the chain (out and back, as scan_stitch.tcl lays it) are kept apart, so the chain still
# starts and ends near its ports. Buffers that the placement's repair put on the old links, and
# that drive nothing once the links are moved, are removed.

set block [ord::get_db_block]
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set chain_count $::env(SCAN_CHAINS)

proc restitch_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc restitch_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The scan input that a net reaches, directly or through buffers
proc restitch_next_si {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          return $iterm
        }
        if {[restitch_is_buffer $inst]} {
          set out [restitch_output_net $inst]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
    }
    set nets $next
  }
  return NULL
}

# The pin on the scan-out side that a chain's last flop drives, directly or through buffers
proc restitch_out_sink {bterm last} {
  set sink $bterm
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$sink getNet]
    if {$net eq "NULL"} {
      error "scan restitch: [$bterm getName] is not connected"
    }
    set driver [restitch_driver $net]
    if {$driver eq "NULL"} {
      error "scan restitch: no driver behind [$bterm getName]"
    }
    if {[$driver getInst] eq $last} {
      return $sink
    }
    if {![restitch_is_buffer [$driver getInst]]} {
      error "scan restitch: [$bterm getName] is driven by [[$driver getInst] getName], not by the chain"
    }
    set sink [[$driver getInst] findITerm A]
  }
  error "scan restitch: [$bterm getName] is more than 16 buffers from its chain"
}

proc restitch_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

set boundaries_before 0
set boundaries_after 0
set total 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [expr {$first_port + $index}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan restitch: no scan_in or scan_out port $port"
  }

  # Trace the chain as stitched
  set flops {}
  set si [restitch_next_si [$scan_in getNet]]
  if {$si eq "NULL"} {
    error "scan restitch: scan_in\[$port\] reaches no scan input"
  }
  set head_net [$si getNet]
  while {$si ne "NULL"} {
    set flop [$si getInst]
    if {[lsearch -exact $flops $flop] >= 0} {
      error "scan restitch: chain $index loops at [$flop getName]"
    }
    lappend flops $flop
    set out [restitch_output_net $flop]
    if {$out eq "NULL"} {
      error "scan restitch: [$flop getName] has no output net"
    }
    set si [restitch_next_si $out]
  }
  set sink [restitch_out_sink $scan_out [lindex $flops end]]

  # Group by leaf within each half of the chain
  set count [llength $flops]
  set groups [dict create]
  set previous ""
  for {set i 0} {$i < $count} {incr i} {
    set flop [lindex $flops $i]
    set leaf [restitch_leaf $flop]
    if {$leaf ne $previous} {
      incr boundaries_before
    }
    set previous $leaf
    dict lappend groups [list [expr {2 * $i >= $count}] $leaf] $flop
  }
  set ordered [concat {*}[dict values $groups]]
  if {[llength $ordered] != $count} {
    error "scan restitch: chain $index lost flops"
  }
  set previous ""
  foreach flop $ordered {
    set leaf [restitch_leaf $flop]
    if {$leaf ne $previous} {
      incr boundaries_after
    }
    set previous $leaf
  }

  # Move the links
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set net $head_net
  foreach flop $ordered {
    [$flop findITerm SI] connect $net
    set net [restitch_output_net $flop]
  }
  $sink disconnect
  $sink connect $net
  incr total $count
}

# Remove the buffers left driving nothing
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![restitch_is_buffer $inst]} {
      continue
    }
    set out [restitch_output_net $inst]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
}
puts "scan restitch: $chain_count chains, $total flops, leaf changes along the chains $boundaries_before before and\
  $boundaries_after after; $removed buffers left driving nothing removed"
