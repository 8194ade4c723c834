# bump map: VDD and VSS alternate over the 50 um array, each bump fed through the M9 straps under its pad
set pad_size 16.0
set point_step 2.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M9 strap centres and extents by net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps($net) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}

set map [open $::env(TOP_BUILD)/bumps.csv w]
puts $map "bump,x_um,y_um,net,points"
foreach net {VDD VSS} {
  set points($net) {}
}
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    set count 0
    foreach strap $straps($net) {
      lassign $strap strap_x strap_bottom strap_top
      if {abs($strap_x - $x) > $pad_size / 2} {
        continue
      }
      for {set point_y [expr {$y - $pad_size / 2 + $point_step / 2}]} {$point_y < $y + $pad_size / 2} {set point_y [expr {$point_y + $point_step}]} {
        if {$point_y > $strap_bottom && $point_y < $strap_top} {
          lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr count
        }
      }
    }
    if {$count == 0} {
      error "bump $column,$row ($net): no M9 strap under its pad"
    }
    puts $map [format "%d_%d,%.3f,%.3f,%s,%d" $column $row $x $y $net $count]
  }
}
close $map

# source points in the form of the sign-off configuration
set sources [open $::env(TOP_BUILD)/bumps.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS} {
  puts $sources "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
close $sources

# each tile's offset to the bump array, in the tile's own frame
set offsets [open $::env(TOP_BUILD)/tile_bump_offsets.csv w]
puts $offsets "instance,orient,x_um,y_um,bump_dx_um,bump_dy_um,net_at_offset"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_tile"} {
    continue
  }
  set box [$inst getBBox]
  set tile_x [expr {[$box xMin] / double($dbu)}]
  set tile_y [expr {[$box yMin] / double($dbu)}]
  set column [expr {int(ceil(($tile_x - $bump_x0) / $bump_pitch - 1e-9))}]
  set dx [expr {$bump_x0 + $column * $bump_pitch - $tile_x}]
  if {[$inst getOrient] eq "MX"} {
    set tile_top [expr {[$box yMax] / double($dbu)}]
    set row [expr {int(floor(($tile_top - $bump_y0) / $bump_pitch + 1e-9))}]
    set dy [expr {$tile_top - ($bump_y0 + $row * $bump_pitch)}]
  } else {
    set row [expr {int(ceil(($tile_y - $bump_y0) / $bump_pitch - 1e-9))}]
    set dy [expr {$bump_y0 + $row * $bump_pitch - $tile_y}]
  }
  set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
  puts $offsets [format "%s,%s,%.3f,%.3f,%.3f,%.3f,%s" [$inst getName] [$inst getOrient] $tile_x $tile_y $dx $dy $net]
}
close $offsets
puts [format "bumps: %d x %d at %.1f um, VDD %d points, VSS %d points" $bump_columns $bump_rows $bump_pitch \
  [llength $points(VDD)] [llength $points(VSS)]]
