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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt -verbose
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_guides $::env(LEVEL_DIR)/grt.guide
write_db $::env(LEVEL_DIR)/grt.odb
report_clock_skew
report_stage grt
