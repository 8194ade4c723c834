# clock arrival at one corner: the top's registers, its port registers and each tile's registers
# through the tile's insertion delay
source [file dirname [info script]]/top_setup.tcl
set corner [lindex $corners 0]
set ::clock_tree_built 1
read_db $::env(TOP_CLOCK_DB)
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(TOP_CLOCK_SPEF)]} {
  read_spef $::env(TOP_CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# the midpoint of the early and late arrival of the rising edge, as the port budgets take it
proc arrival {pin} {
  set early [sta::get_property $pin arrival_min_rise]
  set late [sta::get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2}]
}

set block [ord::get_db_block]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {$cell eq "agg_tile" || [string match ICG* $cell]} {
    continue
  }
  dict set arrivals [get_full_name $pin] [arrival $pin]
}
set values [dict values $arrivals]
set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
puts [format "%s registers %d: mean %.1f ps, earliest %.1f, latest %.1f, skew %.1f" $corner [llength $values] \
  $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]

# port registers of the functional mode: after the inputs other than clock and scan enable, and
# before the outputs
set inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in {clk scan_en} ? [continue] : $port}
}]
set ends {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
  set name [get_full_name [get_cells -of_objects $pin]]
  dict set ends $name 1
}
set port_offsets {}
dict for {pin time} $arrivals {
  if {[dict exists $ends [file dirname $pin]]} {
    lappend port_offsets [list [expr {$time - $mean}] $pin]
  }
}
set port_offsets [lsort -real -index 0 $port_offsets]
lassign [lindex $port_offsets 0] low low_pin
lassign [lindex $port_offsets end] high high_pin
puts [format "%s port registers %d: from %+.1f ps (%s) to %+.1f ps (%s) of the mean, %d beyond 30 ps" $corner \
  [llength $port_offsets] $low $low_pin $high $high_pin \
  [llength [lmap entry $port_offsets {expr {abs([lindex $entry 0]) > 30 ? 1 : [continue]}}]]]

# each tile's registers sit the tile's insertion delay behind its clock pin
set insertion [tile_insertion $corner]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_tile"} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  set at_pin [arrival $pin]
  puts [format "%s %s clock pin %.1f ps, registers at %.1f ps (insertion %.1f), %+.1f ps from the top's mean" \
    $corner [$inst getName] $at_pin [expr {$at_pin + $insertion}] $insertion [expr {$at_pin + $insertion - $mean}]]
}
