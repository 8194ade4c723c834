# times in ps, capacitance in fF
set mode $::env(SDC_MODE)
if {$mode ni {func capture shift flow}} {
  error "SDC_MODE is $mode, expected func, capture, shift or flow"
}

# clock
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# scan enable
# func and capture load the functional data, so scan_en is held low there and the scan
# muxes and clock gate test pins pass only the functional paths
if {$mode in {func capture}} {
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port groups
set ingress_inputs [get_ports {ing_valid ing_cfg ing_row_valid[*] ing_data[*]}]
set ingress_outputs [get_ports ing_credit]
set egress_inputs [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_slot_valid[*] egr_kind[*] egr_data[*]}]
set reset_inputs [get_ports rst_n]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports scan_out[*]]

# drivers and loads
# every port faces a register or a buffer of the top within a few um of the tile edge. The
# tile's timing views are written with SDC_CLOCK_DRIVER at 0, because write_timing_model
# counts the clock port's driver into every arc and the top drives the pin itself.
if {![info exists ::env(SDC_CLOCK_DRIVER)] || $::env(SDC_CLOCK_DRIVER)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ingress_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $egress_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 4 $ingress_outputs
set_load 4 $egress_outputs
set_load 4 $scan_outputs

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every ingress, egress and reset port is registered on both sides of the tile edge, so
# half the period is given to each side; the min of -20 ps covers the clock skew between
# the top's registers and the tile's
set registered_max [expr {0.5 * $period}]
set registered_min -20

# ingress
set_input_delay {*}$outside -max $registered_max $ingress_inputs
set_input_delay {*}$outside -min $registered_min $ingress_inputs
set_output_delay {*}$outside -max $registered_max $ingress_outputs
set_output_delay {*}$outside -min $registered_min $ingress_outputs

# egress
# egr_ready comes from a top register and holds E2 directly, so the tile keeps most of the cycle
set_input_delay {*}$outside -max [expr {0.3 * $period}] $egress_inputs
set_input_delay {*}$outside -min $registered_min $egress_inputs
set_output_delay {*}$outside -max $registered_max $egress_outputs
set_output_delay {*}$outside -min $registered_min $egress_outputs

# reset
set_input_delay {*}$outside -max $registered_max $reset_inputs
set_input_delay {*}$outside -min $registered_min $reset_inputs

# scan
# scan_en reaches every scan flop and clock gate through the tile's own buffer tree
set scan_enable_max [expr {0.6 * $period}]
if {$mode eq "flow"} {
  set scan_enable_max 6000
}
set_input_delay {*}$outside -max $scan_enable_max [get_ports scan_en]
set_input_delay {*}$outside -min $registered_min [get_ports scan_en]
set_input_delay {*}$outside -max $registered_max [get_ports scan_in[*]]
set_input_delay {*}$outside -min $registered_min [get_ports scan_in[*]]
set_output_delay {*}$outside -max $registered_max $scan_outputs
set_output_delay {*}$outside -min $registered_min $scan_outputs

# scan_en changes only while the clock runs at the 10 ns shift period, and one slow cycle
# passes before a capture pulse, so the flow gives its paths the shift budget over ten core
# periods; scan_en stays free there so that the shift links get hold repair
if {$mode eq "flow"} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
}
