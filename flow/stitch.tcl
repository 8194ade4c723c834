set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND) * $micron)}]

# chain ends
# a port buffer, where there is one, is the end of the chain
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

proc output_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# snake order: rows of the given height from north to south, alternately east and west
proc snake {flops height} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $height}] $flop
  }
  set order {}
  set east 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set members [lsort -integer -index 0 [dict get $rows $row]]
    if {!$east} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set east [expr {!$east}]
  }
  return $order
}

# flops by clock domain
# consecutive flops of one clock gate share leaf buffers, so a link sees little skew and
# needs no hold buffer; the domains follow one another in snake order of their centres
set domains [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [[$inst findITerm CLK] getNet] [list {*}[$inst getLocation] $inst]
  }
}
set centres {}
dict for {net members} $domains {
  set x 0
  set y 0
  foreach flop $members {
    incr x [lindex $flop 0]
    incr y [lindex $flop 1]
  }
  lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $net]
}
set flops {}
foreach centre [snake $centres [expr {10 * $band}]] {
  lappend flops {*}[snake [dict get $domains [lindex $centre 2]] $band]
}
set length [expr {int(ceil(double([llength $flops]) / $chains))}]

set chain_file [open $::env(LEVEL_DIR)/scan_chains.txt w]
puts $chain_file "# chain position flop inverted"
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # SDFH has only QN, so every link inverts: the flop at position k holds the bit shifted
  # in at scan_in inverted when k is odd, and an even chain leaves scan_out upright
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $previous
    puts $chain_file "$chain $position [$inst getName] [expr {$position % 2}]"
    set previous [output_of $inst QN]
    incr position
  }

  # the tie that held scan_out low gives way to the last flop
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    error "scan_out\[$chain\] is driven by [[$driver getMaster] getName], not a port buffer"
  }
  [$driver findITerm A] connect $previous
  puts "chain $chain: $position flops, scan_out [expr {$position % 2 ? "inverted" : "upright"}]"
}
close $chain_file

# logic left without a load
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      set removed 1
    }
  }
}
