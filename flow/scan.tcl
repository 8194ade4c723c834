source $::env(PROJECT_ROOT)/flow/open.tcl
open_stage $::env(LEVEL_DIR)/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan swap
# SDFH has the pins of DFFHQN plus SE and SI, so odb can't swap the master in place: each
# flop is rebuilt under its own name. SE joins scan_en, and SI stays open until the chains
# are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$suffix] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "swapped $swapped flops to SDFH"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] has no scan twin"
  }
}

write_db $::env(LEVEL_DIR)/scan.odb
