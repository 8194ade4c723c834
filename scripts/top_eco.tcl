source [file dirname [info script]]/top_setup.tcl
set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/route.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}
unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# timing of the routed top on extracted wires, each corner with its own parasitics
# The nets that the repairs change or add are estimated from placement; the rest keep their
# extracted parasitics.
proc extracted {} {
  global corners
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(TOP_BUILD)/eco_extract.spef
  write_spef $spef
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}
extracted
puts "before the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv_before.rpt

# Only new and resized cells may move: the rest is locked around legalisation, and the nets of
# every cell that changed lose their wires and are routed again within the routed design.
set before [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
  }
}
# repair_design has an incremental route of its own, and repair_timing takes out no buffer, because
# either way the global router's edge usage fell below zero (GRT-0229, runs top-grt-20 and
# top-grt-24)
global_route -start_incremental
repair_design
global_route -end_incremental -congestion_report_file $reports/eco_congestion_design.rpt
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] cells new, resized or moved, [dict size $nets] nets routed again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
write_db $::env(TOP_BUILD)/eco.odb

extracted
puts "after the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv_after.rpt
