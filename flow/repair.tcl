source $::env(PROJECT_ROOT)/flow/open.tcl
set ::clock_tree_built 1
open_stage $::env(LEVEL_DIR)/route.odb $::env(CORNERS)
set_layers
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LEVEL_DIR)/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the extracted wires, by threshold voltage alone
# the SLVT twin of a cell has the same size and pins, so every wire stays as routed. A repair
# that moves cells needs the router again, and an incremental detailed_route here stopped
# with DRT-1231 on a pin that the repair had not touched.
proc take_slvt {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} {
    return 0
  }

  # a register's clock pin load would move the tree's arrivals, and the port budgets with them
  if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return 0
  }
  $inst swapMaster $twin
  return 1
}
set swapped 0

# setup: the cells of every path within the margin
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) \
                   -group_path_count 200 -endpoint_path_count 1] {
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[get_property $pin direction] ne "output"} continue
    incr swapped [take_slvt [sta::sta_to_db_inst [$pin instance]]]
  }
}

# slew: the driver of every pin within the margin of its limit
set_max_transition [expr {320 * (1 - $::env(SLEW_MARGIN) / 100.0)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits
set violators [sta::redirect_string_end]
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    incr swapped [take_slvt [sta::sta_to_db_inst [$driver instance]]]
  }
}
puts "$swapped cells took their SLVT twin"

write_db $::env(LEVEL_DIR)/repair.odb
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
