read_db $::env(LEVEL_DIR)/$::env(PICTURE_STAGE).odb
gui::show "source $::env(PROJECT_ROOT)/flow/picture_view.tcl" false
