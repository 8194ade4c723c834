# The global router names M8 as its top layer with no capacity (scripts/top_grt_layers.tcl), and
# still gives each pin on M7 a guide on M8 in the pin's own gcell, which the detailed router
# refuses outside M2 to M7 (DRT-0155 on top-grt-17: 1,915 such guides, all at pins). Those stubs
# are taken out; a guide on M8 longer than a gcell (0.57 um, 0.654 um at the east edge) would be
# a route there and stops the stage.
proc drop_m8_pin_guides {} {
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
}
