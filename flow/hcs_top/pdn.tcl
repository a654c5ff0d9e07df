# Top power grid

# Connect the supplies
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Give M8 and M9 their resistance
# The platform leaves both at zero, which stops the grid's drop analysis (PSM-0021). The values
# are the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Build the standard cell grid
# Spine rails rise on M5 straps straight to the M8 and M9 mesh, so M4 and M6, which carry the
# spine's east-west wires, get no straps. The chip's bumps land on the M9 straps.
# The M8 and M9 straps stand twice as dense as in run r026d: 1.6 um wide (the layers allow 2 um)
# at 5.4 um for each rail. In r026d's sign-off drop analysis (467 mW, 4.6 W/mm2) the spine's cells
# lost up to 22 mV on VDD, most of it across the M8 and M9 mesh, whose sheet resistance sign-off
# takes as 0.4 ohm a square: twice the metal halves that part.
# The stacks from M5 to M8 keep at most three rows of cuts. With a cut array over the whole
# crossing they left an M6 pad 1.57 um tall under each M8 strap at every M5 strap of its net, so
# long east-west wires could not use the M6 tracks under the M8 straps, 29% of them. Three rows
# leave a pad of 0.21 um, 8% of the tracks at this strap pitch.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {2.58} -pitch {5.4} -offset {1.2}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.1} -pitch {5.4} -offset {2.0}
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 3
# V8 arrays at the default pitch break the GDS wire check, so they are spread to 0.114 um.
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the banks' M6 supply pins
# Short M7 straps over each bank cross its M6 pins and rise to the M8 straps. V6 arrays at the
# default pitch break the cut spacing rule (V6.S), so they are spread to 0.078 um.
define_pdn_grid -name {banks} -voltage_domains {CORE} -macro -cells {hcs_bank}
set strap_width $::env(TOP_BANK_STRAP_WIDTH)
set strap_pitch $::env(TOP_BANK_STRAP_PITCH)
add_pdn_stripe -grid {banks} -layer {M7} -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -pitch $strap_pitch -offset $::env(TOP_BANK_STRAP_OFFSET)
add_pdn_connect -grid {banks} -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid {banks} -layers {M7 M8} -cut_pitch {0.08 0.08}
