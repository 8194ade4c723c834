source [file dirname [info script]]/top_setup.tcl
set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

source [file dirname [info script]]/top_guides.tcl
drop_m8_pin_guides

# detailed route within the global route's guides, signals on M2 to M7 as set above; the
# violations are written after every round as well, so that a stopped run still shows where
# they lie
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
write_db $::env(TOP_BUILD)/route.odb

# parasitics for the ECO, extracted after the database is written because extraction drops the
# router's patches
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/route.spef
