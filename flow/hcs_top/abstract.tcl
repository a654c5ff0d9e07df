# Bank abstract and timing view

# Load the bank with one corner
# With several corners in one session the fast view would take the slow clock-to-output,
# so each corner gets a session of its own.
source $::env(SCRIPTS_DIR)/util.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "abstract: one corner per session, not $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(BANK_ODB)
puts "Bank views: $::env(BANK_ODB) at corner $view_corner"

# Read the bank constraints with no input driven
set ::timing_view 1
source $::env(BANK_SDC)

# Estimate the wires
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Write the views
# The model leaves the clock's source latency out; the top balances its tree against the
# insertion delay that the view's arcs carry.
set_clock_latency -source 0 [all_clocks]
file mkdir $::env(BANK_VIEWS)
write_timing_model -scene $view_corner -library_name hcs_bank_$view_corner \
  $::env(BANK_VIEWS)/hcs_bank_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(BANK_VIEWS)/hcs_bank.lef
puts "Bank views written to $::env(BANK_VIEWS)"
