source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage $::env(LEVEL_DIR)/gpl.odb
set_layers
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

# timing at the slow corner, ideal clock
report_stage place
