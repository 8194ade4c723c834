source [file dirname [info script]]/top_setup.tcl
set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/patch.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports

# The platform gives M8 and M9 no resistance, and the grid analysis stops without it. These are
# the extraction rules' sheet resistances.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# fill
# plain fillers only, because decaps added after routing can break spacing to the wires
filler_placement [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
check_placement -verbose
global_connect
report_design_area

# the router's patches are lost in extraction, so the layout is written first
write_db $::env(TOP_BUILD)/final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(TOP_BUILD)/final.v

# timing on extracted parasitics, each corner with its own
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/final.spef
}
source [file dirname [info script]]/top_cells.tcl
report_stage $block $reports final
