# hold repair in bulk on global-route wires
# repair_timing -hold routes the design's changed nets again before each next buffer, which at
# this size took minutes a buffer (run top-grt-7, 5,511 endpoints short). Here every endpoint
# within the margin gets at once the chain of buffers that its slack asks for, at its data pin,
# and the new nets are routed together afterwards. A chain is cut short where the endpoint's
# setup slack would fall below the floor, and such endpoints are counted.

# one buffer's delay at the fast and the slow corner, with a light load
# The kit's slowest hold buffer gives three times the delay of BUFx2 at the fast corner for 1.4
# times its area. The platform bars it from the resizer's own choice, so it is named here.
set hold_buffer HB4xp67_ASAP7_75t_L
set hold_buffer_fast 30.0
set hold_buffer_slow 55.0

# wider: pairs of an endpoint pattern and the margin that those endpoints are repaired to instead
proc bulk_hold {margin setup_floor {wider {}}} {
  global hold_buffer hold_buffer_fast hold_buffer_slow
  set widest $margin
  foreach {pattern pattern_margin} $wider {
    set widest [expr {max($widest, $pattern_margin)}]
  }
  # the path ends are read out before any other timing query, which would free them
  set holds {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $widest -group_path_count 100000 \
                      -endpoint_path_count 1] {
    lappend holds [get_property $path_end endpoint] [get_property $path_end slack]
  }
  set ends {}
  foreach {pin hold_slack} $holds {
    set end_margin $margin
    foreach {pattern pattern_margin} $wider {
      if {[string match $pattern [get_full_name $pin]]} {
        set end_margin $pattern_margin
      }
    }
    if {$hold_slack > $end_margin} {
      continue
    }
    set setup_slack [get_property $pin slack_max]
    if {![string is double -strict $setup_slack]} {
      set setup_slack 1e6
    }
    lappend ends [list $pin $hold_slack $setup_slack $end_margin]
  }

  # each insert_buffer routes the changed nets again while the parasitics come from the global
  # route, so the chains go in on placement estimates and are routed together afterwards
  estimate_parasitics -placement
  set buffers 0
  set short 0
  foreach end $ends {
    lassign $end pin hold_slack setup_slack end_margin
    set count [expr {int(ceil(($end_margin - $hold_slack) / $hold_buffer_fast))}]
    set room [expr {int(floor(($setup_slack - $setup_floor) / $hold_buffer_slow))}]
    if {$count > $room} {
      set count [expr {max($room, 0)}]
      incr short
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      error "no location for [get_full_name $pin]"
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $hold_buffer -load_pins $pin -location $location \
        -buffer_name hold_chain$buffers -net_name hold_chain_net$buffers
      incr buffers
    }
  }
  puts "bulk hold: [llength $ends] endpoints within their margins ($margin ps, $wider), $buffers buffers, $short cut short by setup"
}
