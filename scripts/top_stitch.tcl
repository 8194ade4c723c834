# the top's own scan chains, stitched by placement
# chain k runs from scan_in[32 + k] to scan_out[32 + k]
set block [ord::get_db_block]
set first_chain 32
set chains 8

# Flops are taken one clock domain at a time, so that a link joins two flops of one gate and
# needs no hold buffer. The domains follow a loop through the spine, east along its lower half
# and back west along its upper half, and each domain is walked in the loop's direction in
# strips 4 um wide, up and down in turn. The chains are eight equal cuts of that order.
set micron [$block getDbUnitsPerMicron]
set strip [expr {4 * $micron}]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [[$inst findITerm CLK] getNet] [list {*}[$inst getLocation] $inst]
  }
}

proc walk {flops strip east} {
  set strips [dict create]
  foreach flop $flops {
    dict lappend strips [expr {[lindex $flop 0] / $strip}] $flop
  }
  set order {}
  set up 1
  foreach key [lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] [dict keys $strips]] {
    set members [lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] -index 1 [dict get $strips $key]]
    lappend order {*}$members
    set up [expr {!$up}]
  }
  return $order
}

set centres {}
set y_sum 0
dict for {net members} $domains {
  set x 0
  set y 0
  foreach flop $members {
    incr x [lindex $flop 0]
    incr y [lindex $flop 1]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $net]
  incr y_sum [expr {$y / [llength $members]}]
}
set middle [expr {$y_sum / [llength $centres]}]
set lower [lsort -integer -index 0 [lmap centre $centres {expr {[lindex $centre 1] < $middle ? $centre : [continue]}}]]
set upper [lsort -integer -decreasing -index 0 [lmap centre $centres {expr {[lindex $centre 1] >= $middle ? $centre : [continue]}}]]
set flops {}
foreach centre $lower {
  lappend flops {*}[walk [dict get $domains [lindex $centre 2]] $strip 1]
}
foreach centre $upper {
  lappend flops {*}[walk [dict get $domains [lindex $centre 2]] $strip 0]
}
set count [llength $flops]

proc output_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set chain_file [open $::env(TOP_BUILD)/scan_chains.txt w]
puts $chain_file "# chain position flop inverted"
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$chain * $count / $chains}]
  set end [expr {($chain + 1) * $count / $chains}]
  set order [lrange $flops $start [expr {$end - 1}]]
  set port [expr {$first_chain + $chain}]

  # scan_in has no load before stitching, so its port buffer is added here beside the pin
  set in_bterm [$block findBTerm "scan_in\[$port\]"]
  set in_net [$in_bterm getNet]
  if {[llength [$in_net getITerms]] != 0} {
    error "scan_in\[$port\] already has a load"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_$port\_buffer"]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_$port\_buffered"]
  [$buffer findITerm Y] connect $previous
  lassign [$in_bterm getFirstPinLocation] found pin_x pin_y
  $buffer setLocation [expr {$pin_x + 2 * $micron}] $pin_y
  $buffer setPlacementStatus PLACED

  # SDFH has only QN, so every link inverts: the flop at position k holds the bit shifted in at
  # scan_in inverted when k is odd
  set position 0
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    puts $chain_file "$port $position [$inst getName] [expr {$position % 2}]"
    set previous [output_of $inst QN]
    incr position
  }

  # the buffer that held scan_out low takes the last flop, and its tie goes
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver [[$out_net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$port\] is driven by [[$driver getMaster] getName], not a buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  [$driver findITerm A] connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[$tie_net getFirstOutput] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $port: $position flops, scan_out [expr {$position % 2 ? "inverted" : "upright"}]"
}
close $chain_file
