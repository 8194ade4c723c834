source [file dirname [info script]]/top_setup.tcl
set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/trim.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
# the trim changes no wire, so the ECO's extraction still holds
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/eco.spef
}

proc patch_report {when} {
  global reports
  puts "$when the patch:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/patch_hold_$when.rpt
}
patch_report before

# port budgets as sign-off reads them
# The port budgets count from the register nearest the mean clock arrival (at_mean_arrival in the
# SDC). With SS and FF loaded together the helper takes the register nearest both means at once,
# while sign-off, one corner a session, takes the one nearest each corner's own mean. In
# top-eco-17 the flow's reference arrived 11.7 ps (SS) and 11.4 ps (FF) later than sign-off's, so
# every path from an input port read that much more hold here. This is that difference in ps, the
# most over the corners loaded.
proc early_arrival {pin clock corner} {
  set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise min]
  return [dict get $found [list $clock $corner rise]]
}

proc port_reference_offset {clock} {
  set labels [array names ::clock_arrival::chosen $clock,*]
  if {[llength $labels] != 1} {
    error "port_reference_offset: [llength $labels] references of $clock"
  }
  set reference $::clock_arrival::chosen([lindex $labels 0])
  lassign [::clock_arrival::measure $clock] name pins means
  set worst 0.0
  dict for {corner mean} $means {
    set nearest ""
    set nearest_off 1e9
    dict for {pin times} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name $corner]} {
        continue
      }
      set off [expr {abs([dict get $rising $name $corner] - $mean)}]
      if {$off < $nearest_off} {
        set nearest_off $off
        set nearest $pin
      }
    }
    set offset [expr {([early_arrival $reference $name $corner] - [early_arrival $nearest $name $corner]) * 1e12}]
    puts "port reference at $corner: [format %.1f $offset] ps later than the register nearest its own mean ([sta::get_full_name $nearest])"
    set worst [expr {max($worst, $offset)}]
  }
  return $worst
}

source [file dirname [info script]]/top_grt_layers.tcl
global_route -start_incremental -allow_congestion

source [file dirname [info script]]/top_port_skew.tcl
source [file dirname [info script]]/top_slew.tcl

# the cells as routed, so that legalisation moves only new and resized cells
# The list is taken after the bypasses, because a new buffer can take the handle of a bypassed
# one: taken before them, the first 45 hold buffers of top-patch-4 counted as routed cells, stayed
# locked at their data pins off the rows, and the route left 106 violations around them.
set old_insts [dict create]
foreach inst [$block getInsts] {
  dict set old_insts $inst [$inst getPlacementStatus]
}

# hold ends that the ECO's full route left short
# The ECO repairs hold before its full route, which moved the ingress into retime A by up to 12 ps
# and the output buffer into the heads by up to 23 ps, and the trim's swaps then left 47 ends below
# zero at FF (top-eco-17). Each end short of the margin gets a chain of hold buffers here. The
# chain goes at the data pin where its setup slack allows it, else at the last pin along the hold
# path that does: a head's data pin also takes egr_ready, with 64 ps of setup to spare, while the
# output buffer's branch into the head's last AO22 has 390 ps.
# Paths from an input port get the difference between the flow's port reference and sign-off's on
# top of the margin.
source [file dirname [info script]]/top_hold.tcl
set margin 2.0
set port_margin [expr {$margin + [port_reference_offset clk]}]
set setup_floor 20.0
set short_ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $port_margin -group_path_count 10000 \
                    -endpoint_path_count 1] {
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
  }
  set end_margin $margin
  if {[[lindex $pins 0] is_top_level_port]} {
    set end_margin $port_margin
  }
  if {[get_property $path_end slack] < $end_margin} {
    lappend short_ends [list [get_property $path_end slack] $end_margin $pins]
  }
}

set chains {}
set taken [dict create]
set short 0
foreach end $short_ends {
  lassign $end hold_slack end_margin pins
  set count [expr {int(ceil(($end_margin - $hold_slack) / $hold_buffer_fast))}]
  set chosen ""
  set best_room -1
  set best_pin ""
  foreach pin [lreverse $pins] {
    if {[get_property $pin direction] ne "input" || [llength [get_cells -quiet -of_objects $pin]] == 0} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      break
    }
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack]} {
      set setup_slack 1e6
    }
    set room [expr {int(floor(($setup_slack - $setup_floor) / $hold_buffer_slow))}]
    if {$room >= $count} {
      set chosen $pin
      break
    }
    if {$room > $best_room} {
      set best_room $room
      set best_pin $pin
    }
  }
  if {$chosen eq ""} {
    incr short
    if {$best_room <= 0} {
      continue
    }
    set chosen $best_pin
    set count $best_room
  }
  set name [get_full_name $chosen]
  if {[dict exists $taken $name]} {
    continue
  }
  dict set taken $name 1
  lappend chains [list $chosen $count]
}

set buffers 0
foreach chain $chains {
  lassign $chain pin count
  set db_pin [sta::sta_to_db_pin $pin]
  lassign [$db_pin getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
      -buffer_name patch_hold$buffers -net_name patch_hold_net$buffers
    incr buffers
  }
}
puts "patch: [llength $short_ends] ends within $margin ps ([format %.1f $port_margin] ps from input ports), $buffers hold buffers at [llength $chains] pins, $short ends without room along their path"

set locked_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $old_insts $inst] && [dict get $old_insts $inst] eq "PLACED" && ![dict exists $slew_drivers $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}
detailed_placement
foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion -verbose

# route
# The router run over the ECO's wires, with only the changed nets taken up, stopped with DRT-1231 (a
# pin without access point) on a scan enable pin of an untouched net at 70% of its first round
# (top-eco-18), as in top-eco-11 and the reroute trial of top-eco-16. Every net's wires are
# therefore taken off and the whole top is routed again within its guides, as in the ECO.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_routing_layers -signal M2-M7 -clock M4-M7
source [file dirname [info script]]/top_guides.tcl
drop_m8_pin_guides

# M8 carries power only
detailed_route -output_drc $reports/patch_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1

# the database goes out before the extraction, which would drop the router's patches
write_db $::env(TOP_BUILD)/patch.odb
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TOP_BUILD)/patch.spef
foreach corner $corners {
  read_spef -corner $corner $::env(TOP_BUILD)/patch.spef
}
patch_report after
