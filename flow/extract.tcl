source $::env(PROJECT_ROOT)/flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(LEVEL_DIR)/$::env(EXTRACT_STAGE).odb

# this session writes no database, because extraction drops the router's patches
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LEVEL_DIR)/$::env(EXTRACT_STAGE).spef
