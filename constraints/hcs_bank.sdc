# Bank partition constraints

# Select the mode
# The flow reads this file with no mode set: functional timing with scan_en left free, so that
# placement and repair also see the scan enable and the shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {[lsearch -exact {flow func shift} $mode] < 0} {
  error "hcs_bank.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 941
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Hold scan enable per mode
# Scan enable is held low in functional mode, where no shift happens.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Scan enable is held high in shift mode, which times the chains alone.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM derate
# The register file has a typical-only view, so its own arcs take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive and load every port
# The timing views are written with no input driven, because write_timing_model counts the
# driver's delay into every arc. The top's own cells drive these pins.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
if {$mode eq "shift"} {
  set input_budget [expr {0.5 * $period}]
  set output_budget [expr {0.5 * $period}]
} else {
  set input_budget 518
  set output_budget 565
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay {*}$outside -max $input_budget [get_ports srst]
set_input_delay {*}$outside -min 0 [get_ports srst]

# Core requests and their credits
set requests [get_ports {rq_valid* rq_op* rq_index* rq_lane* rq_data* rq_be* rq_tag*}]
set_input_delay {*}$outside -max $input_budget $requests
set_input_delay {*}$outside -min 0 $requests
set_output_delay {*}$outside -max $output_budget [get_ports rc_credit*]
set_output_delay {*}$outside -min 0 [get_ports rc_credit*]

# Ingress writes
set ingress [get_ports {wi_valid wi_index* wi_data* wi_next* wi_end wi_count* wi_inject}]
set_input_delay {*}$outside -max $input_budget $ingress
set_input_delay {*}$outside -min 0 $ingress

# Egress reads and read data
set egress [get_ports {er_valid er_index* er_free}]
set_input_delay {*}$outside -max $input_budget $egress
set_input_delay {*}$outside -min 0 $egress
set read_data [get_ports {rd_valid rd_data* rd_next* rd_end rd_count* rd_perr rd_dfree}]
set_output_delay {*}$outside -max $output_budget $read_data
set_output_delay {*}$outside -min 0 $read_data

# Core responses and buffer credits
set responses [get_ports {rr_valid rr_port* rr_tag* rr_data* rr_perr wa_valid wa_port* wa_tag*}]
set_output_delay {*}$outside -max $output_budget $responses
set_output_delay {*}$outside -min 0 $responses
set credits [get_ports {rb_load_credit rb_ack_credit}]
set_input_delay {*}$outside -max $input_budget $credits
set_input_delay {*}$outside -min 0 $credits

# Free index push
set pushes [get_ports {al_valid al_index* al_count*}]
set_output_delay {*}$outside -max $output_budget $pushes
set_output_delay {*}$outside -min 0 $pushes
set_input_delay {*}$outside -max $input_budget [get_ports al_credit]
set_input_delay {*}$outside -min 0 [get_ports al_credit]

# Status
set_output_delay {*}$outside -max $output_budget [get_ports st_dfree]
set_output_delay {*}$outside -min 0 [get_ports st_dfree]

# Scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
