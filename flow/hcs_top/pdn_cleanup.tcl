# Remove V7 arrays that stand inside another V7 array of the same supply
# Where an M3 strap of the spine starts under the M8 strap that runs along a bank row's edge, its
# stack to M8 gets a V7 array clipped to 0.244 um, and where a bank's M7 strap crosses the same M8
# strap, that array lies inside the M7 strap's own V7 array. The two arrays' cuts then break
# V7.S.1-2-3 and V7.W.1: run r043's drc found 42 and 12 markers at x 426.2 um on the south row's
# edge, one of 36 such places, all on VDD at y 65.7 um (a probe over the grid's V7 arrays). The M7
# strap joins M8 there by itself, and the stack's M7 pad lies on the strap, so the smaller array
# is removed. pdn_cleanup runs after the grid is built (POST_PDN_TCL, regrid.tcl) and on a routed
# database whose grid was built before this step (make top-pdn-cleanup).

proc v7_sbox_area {sbox} {
  return [expr {double([$sbox xMax] - [$sbox xMin]) * ([$sbox yMax] - [$sbox yMin])}]
}

proc pdn_cleanup {} {
  set removed 0
  set column_width [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set unit [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    # The net's V7 arrays, in columns of 10 um by their west edge
    set arrays {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {$via ne "NULL" && [string match via7_8_* [$via getName]]} {
          lappend arrays $sbox
        }
      }
    }
    set columns [dict create]
    foreach sbox $arrays {
      dict lappend columns [expr {[$sbox xMin] / $column_width}] $sbox
    }
    set doomed [dict create]
    foreach sbox $arrays {
      set column [expr {[$sbox xMin] / $column_width}]
      foreach near {-1 0 1} {
        if {![dict exists $columns [expr {$column + $near}]]} {
          continue
        }
        foreach other [dict get $columns [expr {$column + $near}]] {
          if {$other eq $sbox || [dict exists $doomed $other]} {
            continue
          }
          if {[$sbox xMin] < [$other xMax] && [$sbox xMax] > [$other xMin] &&
              [$sbox yMin] < [$other yMax] && [$sbox yMax] > [$other yMin] &&
              [v7_sbox_area $sbox] < [v7_sbox_area $other]} {
            dict set doomed $sbox [list [$sbox xMin] [$sbox yMin]]
          }
        }
      }
    }
    dict for {sbox place} $doomed {
      puts [format "pdn_cleanup: %s V7 array at %.3f %.3f um removed" [$net getName] \
        [expr {[lindex $place 0] / $unit}] [expr {[lindex $place 1] / $unit}]]
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  puts "pdn_cleanup: $removed V7 arrays inside another removed"
  return $removed
}

pdn_cleanup
