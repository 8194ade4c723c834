read_db $::env(LEVEL_DIR)/place.odb
gui::show "source $::env(PROJECT_ROOT)/flow/picture_view.tcl" false
