set start [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set results $::env(FLAT_RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7

# cells
# the kit ships two SIMPLE RVT libraries at FF, so each group takes the first file, which is
# the one the platform lists
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $files]} {
      error "no $group $vt library for corner $corner"
    }
    read_liberty [lindex $files 0]
  }
}
puts "flat: libraries read"

# netlists
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design agg_top
set tiles [get_cells -filter "ref_name == agg_tile" *]
if {[llength $tiles] != 8} {
  error "agg_top holds [llength $tiles] agg_tile instances, expected 8"
}
set tile_names [lmap tile $tiles { get_full_name $tile }]

# parasitics
# The top's SPEF goes first. A tile's SPEF joins each port net onto the network of the top net
# outside the port, and reading the top's SPEF after it would replace that network.
if {$::env(FLAT_TOP_SPEF) eq "none"} {
  puts "flat: top nets and tile port nets timed without parasitics"
} elseif {![read_spef $::env(FLAT_TOP_SPEF)]} {
  error "read_spef failed on $::env(FLAT_TOP_SPEF)"
}
foreach name $tile_names {
  if {![read_spef -path $name $::env(FLAT_TILE_SPEF)]} {
    error "read_spef failed on $::env(FLAT_TILE_SPEF) for $name"
  }
}

# constraints
# The tile clock pins are held while the SDC places its port budgets, so that the mean clock
# arrival counts the top's own registers only, as in the top's sign-off with the tile as a macro.
set ::env(SDC_MODE) $mode
set ::clock_tree_built 1
set tile_clocks [get_pins [lmap name $tile_names { string cat $name /clk }]]
set_case_analysis 0 $tile_clocks
read_sdc constraints/agg_top.sdc
unset_case_analysis $tile_clocks
set_propagated_clock [all_clocks]

# checks
check_setup -verbose > $results/check_setup_all.rpt
report_parasitic_annotation -report_unannotated > $results/annotation.rpt

# worst paths
report_checks -path_delay max -format full_clock_expanded > $results/setup.rpt
report_checks -path_delay min -format full_clock_expanded > $results/hold.rpt

# paths across a tile edge
set top_registers {}
set tile_registers {}
foreach register [all_registers] {
  if {[lindex [split [get_full_name $register] /] 0] in $tile_names} {
    lappend tile_registers $register
  } else {
    lappend top_registers $register
  }
}
report_checks -path_delay min_max -from $top_registers -to $tile_registers \
  -format full_clock_expanded > $results/into_tiles.rpt
report_checks -path_delay min_max -from $tile_registers -to $top_registers \
  -format full_clock_expanded > $results/out_of_tiles.rpt

# unconstrained endpoints
# In func and capture the constraints declare the paths from scan_in false, so the chains' first
# flops are unconstrained at SI by a written exception. Those that the same check finds timed once
# that exception is taken away are counted apart; any other endpoint without a constraint fails.
proc unconstrained_endpoints {file} {
  set source [open $file]
  set pins {}
  set inside 0
  foreach line [split [read $source] "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^  (\S+)$} $line -> pin]} {
      lappend pins $pin
    } else {
      set inside 0
    }
  }
  close $source
  return $pins
}
set behind 0
set source [open $results/check_setup_all.rpt]
set all_lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set kept $all_lines
if {$mode ne "shift"} {
  unset_path_exceptions -from [get_ports scan_in*]
  check_setup -verbose > $results/check_setup_without_scan_in_exception.rpt
  set still [unconstrained_endpoints $results/check_setup_without_scan_in_exception.rpt]
  set kept {}
  set left 0
  set inside 0
  foreach line $all_lines {
    if {[regexp {unconstrained endpoints} $line]} {
      set inside 1
      continue
    }
    if {$inside && [regexp {^  (\S+)$} $line -> pin]} {
      if {$pin in $still} {
        lappend kept $line
        incr left
      } else {
        incr behind
      }
      continue
    }
    set inside 0
    lappend kept $line
  }
  if {$left > 0} {
    set kept [linsert $kept 0 "Warning: $left unconstrained endpoints outside the false path from scan_in."]
  }
}
set report [open $results/check_setup.rpt w]
if {[llength $kept] > 0 && [string trim [join $kept ""]] ne ""} {
  puts $report [join $kept "\n"]
}
close $report
puts "flat: $behind unconstrained endpoints behind the false path from scan_in"

# runtime and memory
set status [open /proc/self/status]
regexp {VmHWM:\s+(\d+) kB} [read $status] -> peak
close $status
set figures [open $results/session.txt w]
puts $figures "runtime_s [expr {([clock milliseconds] - $start) / 1000}]"
puts $figures "peak_memory_mb [expr {$peak / 1024}]"
puts $figures "registers [llength $top_registers] [llength $tile_registers]"
puts $figures "behind_scan_in_false_path $behind"
close $figures
