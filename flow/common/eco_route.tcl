# Detailed route of a timing ECO

# Load the ECO's guides when run on its own
if {![info exists eco_in_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc
  set block [ord::get_db_block]
  set access_list $::env(RESULTS_DIR)/5_4_eco_access_nets.txt
}

# Route the changed nets
# The router can stop with DRT-1231 (a pin without an access point) on a net that no edit touched.
# The nets that it names go on the access list, and the make recipe runs the ECO again in a new
# session, which destroys their wires with the changed nets' wires, since a second route in the same
# session leaves violations that the router does not clear.
set drt_log $::env(LOG_DIR)/5_4_eco_drt.log
if {[catch {tee -file $drt_log [list detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]} message]} {
  if {![string match *DRT-1231* $message]} {
    error "eco: detailed route failed: $message"
  }
  set stream [open $drt_log]
  set text [read $stream]
  close $stream
  set named {}
  foreach {match pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set pin_name [string map {\\ ""} $pin_name]
      set split [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin_name that the router names"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL"} {
      lappend named [$net getName]
    }
  }
  if {[llength $named] == 0} {
    error "eco: the router stopped on DRT-1231 and named no net"
  }
  set stream [open $access_list a]
  puts $stream [join $named \n]
  close $stream
  error "eco: the router stopped on DRT-1231; [llength $named] nets added to $access_list, for a new session"
}
# Stop on unrouted nets
if {![design_is_routed]} {
  design_is_routed -verbose
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_unrouted.odb
  error "eco: the design has unrouted nets (database in 5_4_eco_unrouted.odb)"
}

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
