source [file dirname [info script]]/top_setup.tcl
set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/route.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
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
# every cell that changed lose their wires and get new guides.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp -skip_buffer_removal
# Hold repair stops at its buffer limit with an error (RSZ-0060); the stage then routes what it
# put in, and the slack after the ECO shows what is left.
if {[catch {repair_timing -hold -hold_margin 2 -max_buffer_percent 2} message]} {
  puts "hold repair stopped: $message"
}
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
puts "ECO: [llength $changed] cells new, resized or moved, [dict size $nets] nets with new guides"

# The changed nets get their guides from a global route of their own: the router routes only nets
# without wires, so the rest keep the guides of the global-route stage. The detailed router then
# routes every net again from its guides. Started on the routed database, an incremental global
# route had not ended after 25 and 40 minutes in its maze routing of the changed nets (runs
# top-eco-1 and top-eco-2), and the detailed router, given the other nets' wires, counted
# 548,052 violations at a tenth of its first round and 1,335,262 at a fifth (trial top-eco-5).
source [file dirname [info script]]/top_grt_layers.tcl
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/eco_congestion.rpt -verbose
set_routing_layers -signal M2-M7 -clock M4-M7
source [file dirname [info script]]/top_guides.tcl
drop_m8_pin_guides
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "wires taken off $unrouted nets that keep their guides"
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
write_db $::env(TOP_BUILD)/eco.odb

extracted
puts "after the ECO:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/eco_drv_after.rpt
