source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage $::env(LEVEL_DIR)/scan.odb
set_layers

# global placement
buffer_ports -inputs -outputs
global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven

# scan chains
source $::env(PROJECT_ROOT)/flow/stitch.tcl
global_connect

write_db $::env(LEVEL_DIR)/gpl.odb
