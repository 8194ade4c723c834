# clock gate copies for banks that span the spine
# A retime A bank or an output spare bank lies along the whole south edge, and the tree under a
# single gate spread its registers' clock over 80 to 160 ps at the slow corner. Such a gate is
# copied so that each copy drives the registers of one stretch of about 70 um; every copy has
# the gate's own clock, enable and test enable.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set stretch [expr {70 * $micron}]
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set sinks [lsort -integer -index 0 $sinks]
  set span [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  set parts [expr {int(ceil(double($span) / $stretch))}]
  if {$parts < 2} {
    continue
  }
  set count [llength $sinks]
  for {set part 0} {$part < $parts} {incr part} {
    set members [lrange $sinks [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    if {$part == 0} {
      $gate setLocation $x $y
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$part"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$part"]
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  puts "[$gate getName]: $count registers over [expr {$span / $micron}] um, $parts gates"
}
puts "clock gate copies: $copies"
