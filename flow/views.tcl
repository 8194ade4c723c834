source $::env(PROJECT_ROOT)/flow/open.tcl

# the clock port is left undriven and one corner is loaded, because write_timing_model adds
# the port's driver into every arc and gives every view the slowest clock-to-output of the
# corners in the session
set ::env(SDC_MODE) $::env(VIEW_MODE)
set ::env(SDC_CLOCK_DRIVER) 0
set source $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
if {$source ne "place"} {
  set ::clock_tree_built 1
}
open_stage $::env(LEVEL_DIR)/$source.odb $corner

if {$source eq "final"} {
  read_spef $::env(LEVEL_DIR)/final.spef
} elseif {$source in {grt route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set name [dict get {slow SS typical TT fast FF} $corner]
set views $::env(LEVEL_DIR)/views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name agg_tile_$name -cell_name agg_tile $views/agg_tile_$name.lib
if {$corner eq [lindex $::env(VIEW_CORNERS) end]} {
  write_abstract_lef -bloat_occupied_layers $views/agg_tile.lef
}
