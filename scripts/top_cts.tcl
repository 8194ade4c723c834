source [file dirname [info script]]/top_setup.tcl
read_db $::env(TOP_BUILD)/place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]
set block [ord::get_db_block]

# clock tree
# The tree builder takes each tile's insertion delay from the clock tree path of its view and
# balances the tile's clock pin that much ahead of the top's registers. Clock wires are
# estimated on M5, whose 19 ohm/um the platform's 51 ohm/um default overstates.
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 -balance_levels \
  -repair_clock_nets
estimate_parasitics -placement
write_db $::env(TOP_BUILD)/cts_tree.odb
source [file dirname [info script]]/top_balance.tcl

# port budgets from the built tree
# the constraints are read again, so that every port delay counts from the registers' mean
# clock arrival at each corner
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(TOP_BUILD)/cts_balanced.odb

# timing repair at the slow and fast corners
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(TOP_BUILD)/cts.odb

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
source [file dirname [info script]]/top_cells.tcl
report_stage $block $reports cts
