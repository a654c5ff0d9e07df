# Hand-off constraints of one mode

# Load the routed level with its slow and fast corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
puts "$::env(DESIGN_NAME) constraints of mode $::env(SIGNOFF_MODE) from 6_final.odb"

# Read the constraints as the sign-off reads them
# The port budgets then name the register nearest the mean clock arrival of the flow's own
# extraction as their reference pin, so the written file stands alone.
set ::clock_tree_built 1
source $::env(BANK_SDC)

# Write them
file mkdir [file dirname $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $::env(HANDOFF_SDC)
puts "Wrote $::env(HANDOFF_SDC)"
