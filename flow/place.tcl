source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage $::env(LEVEL_DIR)/scan.odb
set_layers
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# global placement
buffer_ports -inputs -outputs
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven
estimate_parasitics -placement

# electrical repair
repair_design
report_floating_nets

# legalisation
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $::env(LEVEL_DIR)/place.odb

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_design_area
