# repair buffers out of the port row
# The repairs buffer the long wires between the port row and the spine along Steiner trees whose
# horizontal legs run in the port row, so their buffers stood in the row, and the legaliser also
# puts there the buffers that repair would place over the south row. Their wires then ran along
# the row: of about 730 global-route wires across the port row east of the third channel, some
# 300 were such buffer chains, and the row overflowed at the channels' mouths (probe on
# top-cts-23). A buffer in the port row whose chain of buffers ends at a cell in the spine, at
# either end, goes up to the foot of the spine at the same x, so that the horizontal leg runs in
# the spine. Port buffers, hold buffers, clock buffers, the scan enable tree and the trees of the
# port row's wide nets (scripts/top_fanout.tcl) stay.

# the spine's lowest row, above the routing band over the south row
proc lift_spine_bottom {} {
  set edge 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "agg_tile" && [$inst getOrient] eq "R0"} {
      set edge [expr {min($edge, [[$inst getBBox] yMax])}]
    }
  }
  set bottom 1e12
  foreach row [[ord::get_db_block] getRows] {
    set row_bottom [[$row getBBox] yMin]
    if {$row_bottom >= $edge} {
      set bottom [expr {min($bottom, $row_bottom)}]
    }
  }
  return $bottom
}

# a buffer that repair may move: not a port, hold, clock or scan enable buffer
proc lift_movable {inst} {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master]} {
    return 0
  }
  set name [$inst getName]
  if {[regexp {^(input|output|clkbuf|clock_|scan_enable|hold_chain|fanout_|crossing_)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
  }
  return 1
}

# the cells at the ends of an inst's chain of movable buffers, both ways
proc lift_chain_ends {inst} {
  set seen [dict create $inst 1]
  set queue [list $inst]
  set ends {}
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $seen $neighbour]} {
          continue
        }
        dict set seen $neighbour 1
        if {[lift_movable $neighbour]} {
          lappend queue $neighbour
        } else {
          lappend ends $neighbour
        }
      }
    }
  }
  return $ends
}

# A buffer that repair left over the south row counts as in the port row, since no row there holds
# it: the ECO's repair_design put 27 such buffers on wires across the row, which the legaliser
# then took down into the port row (top-eco-13).
proc lift_port_row_buffers {} {
  set block [ord::get_db_block]
  set spine_bottom [lift_spine_bottom]
  set lifted 0
  foreach inst [$block getInsts] {
    if {[lindex [$inst getLocation] 1] >= $spine_bottom || ![lift_movable $inst]} {
      continue
    }
    foreach end [lift_chain_ends $inst] {
      if {[lindex [$end getLocation] 1] >= $spine_bottom} {
        $inst setLocation [lindex [$inst getLocation] 0] $spine_bottom
        incr lifted
        break
      }
    }
  }
  puts "repair buffers lifted from the port row into the spine: $lifted"
  return $lifted
}
