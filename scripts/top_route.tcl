source [file dirname [info script]]/top_setup.tcl
set ::clock_tree_built 1
read_db $::env(TOP_BUILD)/grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  error "grt.odb holds no global route"
}
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# The global router names M8 as its top layer with no capacity (scripts/top_grt.tcl), and still
# gives each pin on M7 a guide on M8 in the pin's own gcell, which the detailed router refuses
# outside M2 to M7 (DRT-0155 on top-grt-17: 1,915 such guides, all at pins). Those stubs are
# taken out; a guide on M8 longer than a gcell (0.57 um, 0.654 um at the east edge) would be a
# route there and stops the stage.
set block [ord::get_db_block]
set gcell [expr {round(0.9 * [$block getDbUnitsPerMicron])}]
set stubs 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M8"} {
      continue
    }
    set box [$guide getBox]
    if {[$box dx] > $gcell || [$box dy] > $gcell} {
      error "[$net getName] has a global route on M8"
    }
    odb::dbGuide_destroy $guide
    incr stubs
  }
}
puts "guides on M8 taken out at pins: $stubs"

# detailed route within the global route's guides, signals on M2 to M7 as set above; the
# violations are written after every round as well, so that a stopped run still shows where
# they lie
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $::env(TOP_ROUTE_ITERATIONS) -verbose 1
write_db $::env(TOP_BUILD)/route.odb
