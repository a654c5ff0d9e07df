# Packet header context store constraints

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
  error "hcs_top.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 941
}
create_clock -name clk -period $core_period [get_ports clk]

# APB clock
set apb_period 10000
create_clock -name pclk -period $apb_period [get_ports pclk]

# Clock margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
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
# In the flow's own mode scan enable is free, so that shift paths get hold repair. It only
# switches with the shift clock, so its setup is timed against the 10 ns shift period and its
# hold at the same edge as usual.
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}

# Apply on-chip variation
# The banks come in with slow and fast views, so no instance here takes the typical-only derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive every input
# The timing views are written with no input driven, because write_timing_model counts the
# driver's delay into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Load every output
set ingress_outputs [get_ports ig_ready]
set egress_outputs [get_ports {eg_valid eg_data* eg_last eg_bytes* eg_thread* eg_err eg_reset}]
set core_outputs [get_ports {cp*_req_ready cp*_rsp_*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set scan_outputs [get_ports scan_out*]
if {$mode eq "shift"} {
  set_load 5 [all_outputs]
} else {
  set_load 3 $ingress_outputs
  set_load 3 $egress_outputs
  set_load 15 $core_outputs
  set_load 5 $apb_outputs
  set_load 5 $scan_outputs
}

# Port budgets
# In shift mode every port gets half of the shift period.
if {$mode eq "shift"} {
  set ingress_budget 5000
  set egress_budget 5000
  set core_budget 5000
  set other_budget 5000
} else {
  set ingress_budget 330
  set egress_budget 330
  set core_budget 470
  set other_budget 470
}
set apb_budget [expr {0.5 * $apb_period}]
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Ingress from the parser
set ingress_inputs [get_ports {ig_valid ig_data* ig_bv* ig_thread* ig_first ig_last}]
set_input_delay {*}$core_outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_budget $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# Egress to the deparser
set_input_delay {*}$core_outside -max $egress_budget [get_ports eg_credit]
set_input_delay {*}$core_outside -min 0 [get_ports eg_credit]
set_output_delay {*}$core_outside -max $egress_budget $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Core ports
set core_inputs [get_ports {cp*_req_valid cp*_req_op* cp*_req_seg* cp*_req_lane* cp*_req_data* cp*_req_be* cp*_req_tag*}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Resets
# Each reset pin enters a two-flop synchronizer in its own domain, so it is asynchronous. Its
# budget stands and is bounded by one period of that domain, and the hold check is dropped
# because the synchronizer takes any arrival. The bound keeps clock latency on both sides: the
# input delay counts from the mean register arrival, and a bound that ignored latency read
# -315 ps once the top's tree was built (run r013).
set_input_delay {*}$core_outside -max $other_budget [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_max_delay $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$apb_outside -max $apb_budget [get_ports apb_presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports apb_presetn]
set_max_delay $apb_period -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# Scan
# Bank chains and the top's core chains run on clk, the last chain on pclk.
set apb_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $other_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $other_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max $other_budget [get_ports "scan_in\[$apb_chain\]"]
set_input_delay {*}$apb_outside -min 0 [get_ports "scan_in\[$apb_chain\]"]
set_output_delay {*}$apb_outside -max $other_budget [get_ports "scan_out\[$apb_chain\]"]
set_output_delay {*}$apb_outside -min 0 [get_ports "scan_out\[$apb_chain\]"]

# Crossings between clk and pclk
# The APB bridge's request and acknowledge pass through two-flop synchronizers, and the
# address, write data and answer they qualify are held stable by the handshake. The two clocks
# are asynchronous, so the setup check is replaced by a bound of one core period on every path
# between them, which keeps a word's bits within one core cycle of each other, and the hold
# check is dropped.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# In the flow's own mode scan enable also reaches the flops of the APB chain. Those paths get
# the same ten core periods as its other paths, not the crossing bound, because scan enable
# switches only with the shift clock.
if {$mode eq "flow"} {
  set_max_delay [expr {10 * $core_period}] -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
}
