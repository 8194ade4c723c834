# cell counts of the top's own logic: buffers, flops, area and Vt shares, without taps and tiles
proc cell_summary {block} {
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set buffers 0
  set flops 0
  set gates 0
  set area 0.0
  foreach vt {L SL R} {
    set count($vt) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "BLOCK" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {^(BUF|HB)} $name]} {
      incr buffers
    }
    if {[regexp {^ICG} $name]} {
      incr gates
    } elseif {[$master isSequential]} {
      incr flops
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
      incr count($vt)
    }
  }
  set shares {}
  foreach vt {L SL R} {
    lappend shares [format "%sVT %d (%.1f%%)" $vt $count($vt) [expr {100.0 * $count($vt) / max($cells, 1)}]]
  }
  return [format "cells %d, without %d buffers %d, flops %d, clock gates %d, area %.1f um2, %s" \
    $cells $buffers [expr {$cells - $buffers}] $flops $gates $area [join $shares ", "]]
}

# timing, electrical and cell reports of a stage
proc report_stage {block reports stage} {
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout input_pins} \
    -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout input_pins} \
    -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
  report_clock_skew
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_design_area
  puts [cell_summary $block]
}
