source $::env(PROJECT_ROOT)/flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(LEVEL_DIR)/grt.odb
set_layers
if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}
set reports $::env(LEVEL_DIR)/reports

# detailed route
# set_layers bounds it to M2..M6 for wires, with the cells' pins on M1
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(LEVEL_DIR)/route.odb
