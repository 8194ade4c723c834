set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ports by query, each bus in bit order
set ordered {}
foreach group $::env(PIN_ORDER) {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp [format {^%s(\[(\d+)\])?$} $group] $name -> bus bit]} {
      if {$bit eq ""} {
        set bit 0
      }
      lappend members [list $bit $name]
    }
  }
  if {![llength $members]} {
    error "pin group $group matches no port"
  }
  foreach member [lsort -integer -index 0 $members] {
    lappend ordered [lindex $member 1]
  }
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "pin order covers [llength $ordered] of [llength [$block getBTerms]] ports"
}

# even spacing on the layer's tracks across the north edge
set layer [[$block getTech] findLayer $::env(PIN_LAYER)]
set tracks [[$block findTrackGrid $layer] getGridX]
set die_top [expr {double([[$block getDieArea] yMax]) / $micron}]
set tracks_per_pin [expr {[llength $tracks] / ([llength $ordered] + 1)}]
if {$tracks_per_pin < 2} {
  error "[llength $ordered] ports do not fit the north edge on $::env(PIN_LAYER)"
}
set track [expr {([llength $tracks] - ([llength $ordered] - 1) * $tracks_per_pin) / 2}]
foreach name $ordered {
  set x [expr {double([lindex $tracks $track]) / $micron}]
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x $die_top] -force_to_die_boundary
  incr track $tracks_per_pin
}
puts "placed [llength $ordered] pins on $::env(PIN_LAYER), $tracks_per_pin tracks apart"
