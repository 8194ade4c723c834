# the top's own scan chains, stitched by placement
# chain k runs from scan_in[32 + k] to scan_out[32 + k]
set block [ord::get_db_block]
set first_chain 32
set chains 8

# chain ends
# Every chain ends in a register beside the west pins, which the RTL feeds from the tile's scan_out
# or, for the top's own chains, from scan_in. Its SI takes the same net as its D, so that it shifts
# exactly as it captures, and it stays out of the top's chains. A top chain's end takes the last
# flop on D as well as on SI, so that scan_in reaches only the first flop's SI, as in the tiles.
# Left on scan_in, the D pin was a functional path behind the false path from scan_in, and eight
# unlisted crossings in sign-off (run top-route-10).
set chain_ends [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^scan_out\\?\[(\d+)\\?\]\$} [$inst getName] -> port]} {
    dict set chain_ends $port $inst
  }
}
if {[dict size $chain_ends] != $first_chain + $chains} {
  error "[dict size $chain_ends] chain end registers, [expr {$first_chain + $chains}] expected"
}
for {set port 0} {$port < $first_chain} {incr port} {
  set end [dict get $chain_ends $port]
  [$end findITerm SI] connect [[$end findITerm D] getNet]
}

# Flops are taken one clock domain at a time, so that a link joins two flops of one gate and
# needs no hold buffer. The domains follow a loop through the spine, east along its lower half
# and back west along its upper half, and each domain is walked in the loop's direction in
# strips 4 um wide, up and down in turn. The chains are eight equal cuts of that order.
set micron [$block getDbUnitsPerMicron]
set strip [expr {4 * $micron}]
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![regexp {^scan_out\\?\[} [$inst getName]]} {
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
# Neighbouring domains are walked in turn against each other, so that a chain passes from one
# domain's end into the next one's near end; walked all one way, the links back across each
# domain ran up to 200 um along the port row (run top-place-15).
set flops {}
set east 1
foreach centre $lower {
  lappend flops {*}[walk [dict get $domains [lindex $centre 2]] $strip $east]
  set east [expr {!$east}]
}
foreach centre $upper {
  lappend flops {*}[walk [dict get $domains [lindex $centre 2]] $strip $east]
  set east [expr {!$east}]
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

# a chain end stage passes its bit on upright, and its line says end in place of the polarity
set chain_file [open $::env(TOP_BUILD)/scan_chains.txt w]
puts $chain_file "# chain position flop inverted"
for {set port 0} {$port < $first_chain} {incr port} {
  puts $chain_file "$port 0 [[dict get $chain_ends $port] getName] end"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set start [expr {$chain * $count / $chains}]
  set end [expr {($chain + 1) * $count / $chains}]
  set order [lrange $flops $start [expr {$end - 1}]]
  set port [expr {$first_chain + $chain}]

  # The chain starts on the net from scan_in to the chain end's D, which stays as the RTL has it.
  # Synthesis put no inverter on that net, so the chain end passes QN of the last flop on upright
  # through the inverter behind its own QN; the check below keeps that true.
  set end [dict get $chain_ends $port]
  set previous [[$end findITerm D] getNet]
  set source $previous
  while {[llength [$source getBTerms]] == 0} {
    set driver [[$source getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      error "scan_in\[$port\] reaches its chain end through [[$driver getMaster] getName]"
    }
    set source [[$driver findITerm A] getNet]
  }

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

  # the last flop feeds the chain end's SI and D
  [$end findITerm SI] connect $previous
  [$end findITerm D] connect $previous
  puts $chain_file "$port $position [$end getName] end"
  puts "scan chain $port: $position flops and the chain end, scan_out [expr {$position % 2 ? "inverted" : "upright"}]"
}
close $chain_file
