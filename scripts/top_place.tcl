source [file dirname [info script]]/top_setup.tcl
read_db $::env(TOP_BUILD)/floorplan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R}

# the scan swap places SDFH flops, which the resizer may size within their family
unset_dont_use [get_lib_cells SDFH*_ASAP7_75t_L]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the register behind a pin, through inverters and buffers
proc register_of {iterm} {
  if {$iterm eq "NULL"} {
    return ""
  }
  for {set depth 0} {$depth < 4} {incr depth} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
      return ""
    }
    if {[$master isSequential]} {
      return $inst
    }
    set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return ""
    }
    set iterm $driver
  }
  return ""
}

proc register_after {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if {$output ne ""} {
        set found [register_after [$output getNet]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# a register set near a point, on a row; legalised later
proc put {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  $inst setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# spine from the tiles
set spine_bottom 1e9
set spine_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_tile"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {min($spine_bottom, [$box yMax] / double($dbu))}]
  } else {
    set spine_top [expr {max($spine_top, [$box yMin] / double($dbu))}]
  }
}

# pin registers: retime A above each ingress pin and the output register above each egress
# pin go in a band at the foot of the spine straight above their pins. Left to the placer
# they slide along the gather toward the tiles, and the horizontal wires then start at the
# pins instead of in the spine. Region fences stopped the placer with GPL-0304, so these
# registers are set by script and held while the rest is placed. The band is 32 rows tall: at
# 16 the port buffers, pin registers and their hold buffers filled it to 80-86% along the whole
# edge and the global route did not converge there.
set pin_band 8.64
set lanes {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(ing_data|egr_data)\[(\d+)\]$} $name -> bus bit]} {
    set lane sideband
  } else {
    set lane [expr {($bit % 256) / 8}]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set register [register_after [$bterm getNet]]
  } else {
    set register [register_of [[$bterm getNet] getFirstOutput]]
  }
  if {$register eq "" || [[$bterm getNet] getName] in {clk rst_n scan_en}} {
    continue
  }
  set x [expr {[lindex [$bterm getFirstPinLocation] 1] / double($dbu)}]
  dict lappend lanes $lane [list $register $x]
}
set row_height 0.27
set pin_rows [expr {int($pin_band / $row_height)}]
set placed {}
dict for {lane members} $lanes {
  set index 0
  foreach member [lsort -real -index 1 $members] {
    lassign $member register x
    if {$register in $placed} {
      continue
    }
    put $register $x [expr {$spine_bottom + $row_height * (4 + $index % ($pin_rows - 4))}]
    lappend placed $register
    incr index
  }
}
puts "placed [llength $placed] pin registers under their pins"

# retime B and the skid ready register at the port edge of their tile, so that the path into
# the tile is a short wire
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_tile"} {
    continue
  }
  set index 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![regexp {^(ing_|egr_ready)} [[$iterm getMTerm] getName]]} {
      continue
    }
    set register [register_of [[$iterm getNet] getFirstOutput]]
    if {$register eq "" || $register in $placed} {
      continue
    }
    set x [expr {[lindex [$iterm getAvgXY] 1] / double($dbu)}]
    set row [expr {2 + $index % 4}]
    if {[$inst getOrient] eq "R0"} {
      set y [expr {$spine_bottom + $pin_band + $row * $row_height}]
    } else {
      set y [expr {$spine_top - ($row + 1) * $row_height}]
    }
    put $register $x $y
    lappend placed $register
    incr index
  }
  puts "placed $index registers at the port edge of [$inst getName]"
}

# port buffers, then global placement of the spine
buffer_ports -inputs -outputs

# Each south port's buffer goes in the four rows at the foot of the spine straight above its
# pin, so that the pin net crosses the south row as one vertical wire on M7 and needs no jog
# over the tiles, where M7 is the only layer left.
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ing_|egr_)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {[llength $buffers] != 1} {
    error "[$bterm getName] has [llength $buffers] port buffers"
  }
  lappend port_buffers [list [expr {[lindex [$bterm getFirstPinLocation] 1] / double($dbu)}] [lindex $buffers 0]]
}
set index 0
foreach entry [lsort -real -index 0 $port_buffers] {
  lassign $entry x buffer
  put $buffer $x [expr {$spine_bottom + $row_height * ($index % 4)}]
  incr index
}
set port_buffers [lmap entry $port_buffers {lindex $entry 1}]
puts "placed [llength $port_buffers] port buffers above their pins"

# High-fanout nets are buffered by gain before placement. scan_en reaches all 11,800 scan
# flops, and without this the placer's own repair rebuilds its Steiner tree after every buffer
# it adds and stalls.
repair_design -pre_placement -buffer_gain 4.0
# The placer diverged twice once the overflow fell below 0.2 (wirelength doubled in one run),
# and the spine is a third full, so it stops at 0.25 and legalisation takes the rest.
global_placement -density 0.6 -overflow 0.25 -timing_driven -routability_driven -pad_left 0 -pad_right 0
foreach register [concat $placed $port_buffers] {
  $register setPlacementStatus PLACED
}

# clock gate copies, then scan chains by placement and clock domain
source [file dirname [info script]]/top_gates.tcl
source [file dirname [info script]]/top_stitch.tcl
estimate_parasitics -placement

# electrical and timing repair at the slow corner, then legalisation
repair_design
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(TOP_BUILD)/place.odb

set reports $::env(TOP_BUILD)/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} \
  -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

# own cells and the spine's utilization
source [file dirname [info script]]/top_cells.tcl
puts [cell_summary $block]
set spine_area [expr {($spine_top - $spine_bottom) * [ord::dbu_to_microns [[$block getDieArea] dx]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
puts [format "spine %.1f um2, cells and taps %.1f um2, utilization %.1f%%" $spine_area $cell_area \
  [expr {100.0 * $cell_area / $spine_area}]]
