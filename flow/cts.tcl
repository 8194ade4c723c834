source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage $::env(LEVEL_DIR)/place.odb $::env(CORNERS)
set_layers

# clock tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# port budgets from the built tree
# the constraints are read again, so that every port delay counts from the registers' mean
# clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# timing repair at the slow and fast corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(LEVEL_DIR)/cts.odb
report_clock_skew
report_stage cts
