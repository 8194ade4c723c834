source $::env(PROJECT_ROOT)/flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(LEVEL_DIR)/cts.odb $::env(CORNERS)
set_layers
set_wire_rc -clock -layer M5
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# global route
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair with routed wires
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose

# hold buffers on the input port paths
# On the routed tile of run tile-final-3, sign-off's extraction read 4.5 ps less hold slack at
# FF than the flow's on the one port path that it failed (ing_data[167], -0.6 ps in the flow,
# -5.1 ps at sign-off), where the port budget counts from the mean clock arrival and the
# register's clock comes late behind its gate. So each input port path still within
# PORT_HOLD_MARGIN on the global-route wires gets one buffer at its register's data pin,
# before detailed routing, which then routes the new nets with the rest.
set port_buffers 0
foreach path_end [find_timing_paths -path_delay min -from [all_inputs] -slack_max $::env(PORT_HOLD_MARGIN) \
                   -group_path_count 2000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  if {!$found} {
    error "no location for [get_full_name $pin]"
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -buffer_name port_hold$port_buffers \
    -net_name port_hold_net$port_buffers -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr port_buffers
}
puts "port hold buffers: $port_buffers within $::env(PORT_HOLD_MARGIN) ps"

# hold on every path
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt -verbose

# legalisation moved cells by up to 4 um and left a few register paths a few ps short of
# hold (-2.7 ps on the ingress entries in run tile-final-4), so hold is repaired once
# more on the new wires
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_hold.rpt -verbose
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_guides $::env(LEVEL_DIR)/grt.guide
write_db $::env(LEVEL_DIR)/grt.odb
report_clock_skew
report_stage grt
