# port registers late on the extracted wires
# The balance stages set the port row's delay lines on global-route estimates, which put the
# top's registers about 43 ps later than its own extraction does, while the port row's short
# lines move little (top-route-14: heads of the output registers up to +72.8 ps of the mean at SS).
# Sign-off holds every port register within 50 ps of the mean at each corner. Here the lowest
# delay buffers of a late register's line are bypassed, one at a time, until its latest port
# register stands within the window, as long as the setup slack into every register behind that
# buffer keeps the floor. The buffer's loads join its input net.
set skew_window 35.0
set skew_setup_floor 10.0
set skew_buffer_pattern {^(clock_balance|clock_route_balance|egress_skew_buffer)}

proc skew_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# the slow corner's arrival at every register clock pin, and its mean
proc skew_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set slow ""
  dict for {corner mean} $means {
    if {$slow eq "" || $mean > [dict get $means $slow]} {
      set slow $corner
    }
  }
  set arrivals [dict create]
  dict for {pin corners} $pins {
    if {[dict exists $corners $slow]} {
      dict set arrivals [sta::get_full_name $pin] [skew_ps [dict get $corners $slow]]
    }
  }
  return [list [skew_ps [dict get $means $slow]] $arrivals]
}

# registers after the inputs other than clock and scan enable, and before the outputs
proc skew_port_registers {} {
  set inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in {clk scan_en} ? [continue] : $port}
  }]
  set registers [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    dict set registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  return [dict keys $registers]
}

# the registers in the clock fanout of an instance's output
proc skew_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        if {[string match SDFH* $master]} {
          if {[[$load getMTerm] getName] eq "CLK"} {
            lappend sinks $load_inst
          }
        } elseif {[string match BUF* $master] || [string match ICG* $master]} {
          lappend queue $load_inst
        }
      }
    }
  }
  return $sinks
}

# the delay buffers on a register's clock line, nearest the register first
proc skew_line {inst} {
  global skew_buffer_pattern
  set line {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[regexp $skew_buffer_pattern [$cell getName]]} {
      lappend line $cell
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $line
}

# the worst setup slack into the data pins of the registers given
proc skew_setup_slack {insts} {
  set worst 1e6
  foreach inst $insts {
    foreach pin_name {D SI} {
      set slack [get_property [get_pins [$inst getName]/$pin_name] slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# the port registers' offsets from the mean, and those beyond the window
proc skew_offsets {ports} {
  global skew_window
  lassign [skew_arrivals] mean arrivals
  set offsets {}
  set late {}
  foreach name $ports {
    if {[dict exists $arrivals $name/CLK]} {
      set offset [expr {[dict get $arrivals $name/CLK] - $mean}]
      lappend offsets $offset
      if {abs($offset) > $skew_window} {
        lappend late [list $offset $name]
      }
    }
  }
  set offsets [lsort -real $offsets]
  return [list $mean [lindex $offsets 0] [lindex $offsets end] $late]
}

set skew_ports [skew_port_registers]
lassign [skew_offsets $skew_ports] skew_mean skew_earliest skew_latest skew_late
puts [format "port skew: %d port registers from %+.1f ps to %+.1f ps of the mean %.1f ps at the slow corner, %d beyond %.0f ps" \
  [llength $skew_ports] $skew_earliest $skew_latest $skew_mean [llength $skew_late] $skew_window]

# the latest first, so that one bypass can serve the registers that share its line
set skew_bypassed 0
set skew_short 0
set skew_nets [dict create]
set skew_done [dict create]
foreach entry [lsort -real -decreasing -index 0 $skew_late] {
  lassign $entry offset name
  if {$offset < 0} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {[dict exists $skew_done [$inst getName]]} {
    continue
  }
  set line [skew_line $inst]
  while {$offset > $skew_window && [llength $line]} {
    set buffer [lindex $line 0]
    set line [lrange $line 1 end]
    set step [expr {[sta::get_property [get_pins [$buffer getName]/Y] arrival_max_rise] \
                      - [sta::get_property [get_pins [$buffer getName]/A] arrival_max_rise]}]
    set sinks [skew_sinks $buffer]
    set slack [skew_setup_slack $sinks]
    if {$slack - $step < $skew_setup_floor} {
      incr skew_short
      break
    }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach load [$output_net getITerms] {
      if {[$load getInst] ne $buffer} {
        $load disconnect
        $load connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    dict unset skew_nets $output_net
    odb::dbNet_destroy $output_net
    dict set skew_nets $input_net 1
    incr skew_bypassed
    set offset [expr {$offset - $step}]
    foreach sink $sinks {
      dict set skew_done [$sink getName] 1
    }
  }
}

set skew_nets [dict keys $skew_nets]

lassign [skew_offsets $skew_ports] skew_mean skew_earliest skew_latest skew_late
puts [format "port skew: %d delay buffers bypassed, %d lines held by setup; now %+.1f ps to %+.1f ps of the mean %.1f ps, %d beyond %.0f ps" \
  $skew_bypassed $skew_short $skew_earliest $skew_latest $skew_mean [llength $skew_late] $skew_window]
