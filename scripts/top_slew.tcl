# drivers still over the slew limit
# The trim takes such a driver one flavour faster, and the pins that stay over the limit after it
# (top-eco-17: 8 at SS, up to 355.7 ps, the inputs of placement buffers, AO22 cells and a retime B
# register) get the next drive strength of the same cell here. The wider cell is legalised with
# the patch's buffers.
set slew_limit 310.0

proc slew_stronger {master} {
  set pattern {^(.+)x([0-9]+)f?_ASAP7_75t_(L|SL)$}
  if {![regexp $pattern [$master getName] -> base drive flavour]} {
    return ""
  }
  set best ""
  set best_drive 1000
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp $pattern [$other getName] -> other_base other_drive other_flavour]} {
        continue
      }
      if {$other_base ne $base || $other_flavour ne $flavour || $other_drive <= $drive} {
        continue
      }
      if {$other_drive < $best_drive || ($other_drive == $best_drive && [string match *f_* [$other getName]])} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

set slew_drivers [dict create]
set slew_pins 0
set slew_strongest 0
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $slew_limit} {
    continue
  }
  incr slew_pins
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  if {[[$inst getMaster] getType] eq "BLOCK" || [dict exists $slew_drivers $inst]} {
    continue
  }
  # the clock tree keeps its cells, since a stronger one would move its registers' arrival
  if {[[[sta::sta_to_db_pin $driver] getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set other [slew_stronger [$inst getMaster]]
  if {$other eq ""} {
    incr slew_strongest
    continue
  }
  dict set slew_drivers $inst $other
}
set slew_nets {}
dict for {inst other} $slew_drivers {
  puts [format "slew: %s from %s to %s" [$inst getName] [[$inst getMaster] getName] [$other getName]]
  $inst swapMaster $other
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend slew_nets $net
    }
  }
}
sta::delays_invalid
puts "slew: $slew_pins pins over $slew_limit ps, [dict size $slew_drivers] drivers one drive stronger, $slew_strongest at the strongest already"
