# south edge order: lane groups 0..15, stream sideband, lane groups 16..31
proc lane_group {lane} {
  set names {}
  for {set stream 0} {$stream < 8} {incr stream} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "ing_data\[[expr {256 * $stream + 8 * $lane + $bit}]\]"
    }
  }
  for {set stream 0} {$stream < 2} {incr stream} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "egr_data\[[expr {256 * $stream + 8 * $lane + $bit}]\]"
    }
  }
  return $names
}

set sideband {}
for {set stream 0} {$stream < 8} {incr stream} {
  lappend sideband "ing_valid\[$stream\]" "ing_cfg\[$stream\]"
  for {set row 0} {$row < 8} {incr row} {
    lappend sideband "ing_row_valid\[[expr {8 * $stream + $row}]\]"
  }
  lappend sideband "ing_credit\[$stream\]"
}
for {set stream 0} {$stream < 2} {incr stream} {
  lappend sideband "egr_valid\[$stream\]" "egr_ready\[$stream\]"
  for {set slot 0} {$slot < 4} {incr slot} {
    lappend sideband "egr_slot_valid\[[expr {4 * $stream + $slot}]\]"
  }
  for {set slot 0} {$slot < 4} {incr slot} {
    lappend sideband "egr_kind\[[expr {4 * $stream + $slot}]\]"
  }
  for {set bit 0} {$bit < 12} {incr bit} {
    lappend sideband "egr_tile\[[expr {12 * $stream + $bit}]\]"
  }
}

set south {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend south {*}[lane_group $lane]
}
lappend south {*}$sideband
for {set lane 16} {$lane < 32} {incr lane} {
  lappend south {*}[lane_group $lane]
}

# free M7 tracks, keeping clear of the M7 supply straps
# A strap is wide metal, and the deck wants 72 nm beside it. A pin on the next track, 32 nm from
# the strap, broke that rule with its first via where the VSS straps begin at the lowest rail
# (16 markers in top-eco-13), so a pin keeps one more track away.
set track_pitch 0.064
set track_offset 0.016
set pin_width 0.032
set strap_clearance [expr {$m7_strap_width / 2 + 0.072 + $pin_width / 2}]
set tracks {}
for {set x [expr {$track_offset + 2 * $track_pitch}]} {$x < $die_width - 2 * $track_pitch} {set x [expr {$x + $track_pitch}]} {
  set phase [expr {fmod($x - $m7_strap_offset, $m7_strap_pitch / 2)}]
  if {$phase > $m7_strap_pitch / 2 - $strap_clearance} {
    set phase [expr {$phase - $m7_strap_pitch / 2}]
  }
  if {abs($phase) >= $strap_clearance} {
    lappend tracks $x
  }
}

# pins spread evenly over the free tracks in order
set track_count [llength $tracks]
set pin_count [llength $south]
if {$track_count < 2 * $pin_count} {
  error "south edge: $pin_count pins need [expr {2 * $pin_count}] free M7 tracks, found $track_count"
}
set index 0
foreach name $south {
  set port [get_ports $name]
  if {$port eq ""} {
    error "south edge: no port $name"
  }
  set x [lindex $tracks [expr {int(($index + 0.5) * $track_count / $pin_count)}]]
  place_pin -pin_name $name -layer M7 -location "$x 0" -pin_size [list $pin_width 0.4] -force_to_die_boundary
  incr index
}

# clock, reset and scan on the west edge, centred on the spine, two M6 tracks apart
set west {clk rst_n scan_en}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend west "scan_in\[$chain\]"
}
for {set chain 0} {$chain < 40} {incr chain} {
  lappend west "scan_out\[$chain\]"
}
set west_pitch 0.128
set spine_centre [expr {$port_row + $tile_height + $spine_height / 2}]
set y [expr {0.016 + 0.064 * round(($spine_centre + [llength $west] * $west_pitch / 2 - 0.016) / 0.064)}]
foreach name $west {
  if {[get_ports $name] eq ""} {
    error "west edge: no port $name"
  }
  place_pin -pin_name $name -layer M6 -location "0 $y" -pin_size {0.4 0.032} -force_to_die_boundary
  set y [expr {$y - $west_pitch}]
}

set placed [expr {[llength $south] + [llength $west]}]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "pins: placed $placed of $ports ports"
}
puts [format "pins: south %d on M7 (%d free tracks), west %d on M6" [llength $south] $track_count [llength $west]]
