# Detailed route of a timing ECO's changed nets, then fill and the supplies again
# eco.tcl sources it once its global route has saved the guides (5_4_eco_grt.odb), where the level
# routes in the ECO's session (ECO_ROUTE_IN_SESSION = 1); otherwise make top-eco runs it on its own
# from that database, in a session whose only work is the detailed route.

if {![info exists eco_in_session]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_4_eco_grt.odb 5_4_eco_grt.sdc
  set block [ord::get_db_block]
  set access_list $::env(RESULTS_DIR)/5_4_eco_access_nets.txt
}

# The router can stop with DRT-1231 (a pin without an access point) on a net that no edit touched,
# as in the second round of run r033 (a scan-enable pin beside moved cells). The nets that it names
# are added to the access list, and the make recipe runs the ECO again in a new session, which
# destroys their wires with the changed nets' before routing. Routed again in the same session
# instead, run r033's second round ended with 545 violations that sixty iterations did not clear.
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
