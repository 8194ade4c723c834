proc open_stage {input} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }

  if {[file extension $input] eq ".odb"} {
    read_db $input
  } else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $input
    link_design $::env(DESIGN_NAME)
  }

  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)

  # the scan swap places SDFH flops, which the resizer may size within their family
  unset_dont_use [get_lib_cells SDFH*]
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
