source [file dirname [info script]]/top_setup.tcl

read_verilog $::env(TOP_NETLIST)
link_design agg_top

# scan swap
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its own name; SE
# joins scan_en and SI stays open until the top's chains are stitched after placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> suffix]} {
    continue
  }
  set name [$inst getName]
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
}

# tile outline from its abstract
set tile_master [$db findMaster agg_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

# tile origins snap to 0.432 um in x (site 0.054 and M5 track 0.048) and to rows in y
set snap_x 0.432
set row_height 0.27
proc snap {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# The channels take the widest gap that the 12 um limit allows, which widens the die toward
# 2:1 while the spine grows. No pitch within that range is a multiple of the 50 um bump pitch,
# so the four tiles of a row meet the bump array at four offsets and each instance is analysed
# alone. The channels hold no rows, only the 2 um keep-out of each tile edge.
set bump_pitch 50.0
set channel_limit 12.0
set pitch [expr {floor(($tile_width + $channel_limit - 0.5) / $snap_x) * $snap_x}]
set channel [expr {$pitch - $tile_width}]
if {$channel < 4.0 || $channel > $channel_limit} {
  error [format "channel %.3f um is outside 4 to %.1f um" $channel $channel_limit]
}
set side_margin [snap 4.0 $snap_x]
set north_margin [snap 4.0 $row_height]

# The port row under the south row holds retime A, the output registers, the second credit
# registers, their clock gates and the buffers of the 2,692 south ports, about 3,300 flops. In
# 32 rows they took 49% of the area, but the nets inside the row crossed each vertical cut 354
# times on average and 516 at most, against about 420 tracks of M2, M4 and M6 after the global
# router's derating, and the global route did not converge there (run top-grt-14). At 48 rows
# the die is 300.24 um tall, 163,118 um2 and 1.81:1, inside the outline goals.
set port_row [expr {48 * $row_height}]

# The widest cut of the placed top carried 1,854 nets. At 53.73 um the global route spilled
# about 15 um of the gather over the south row, so the spine is sized at 25 usable tracks per
# um of height, which gives that cut 10% more than the trial used.
set spine_height [snap [expr {1854 / 25.0}] $row_height]

set die_width [expr {2 * $side_margin + 3 * $pitch + $tile_width}]
set die_height [expr {$port_row + 2 * $tile_height + $spine_height + $north_margin}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# south row R0 with ports up, north row MX with ports down
set south_y $port_row
set north_y [expr {$port_row + $tile_height + $spine_height}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "agg_tile"} {
    continue
  }
  regexp {u_tile(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$side_margin + $column * $pitch}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location "$x $south_y" -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location "$x $north_y" -orientation MX
  }
  $inst setPlacementStatus FIRM
}

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, spine %.3f um, port row %.3f um" \
  $die_width $die_height $tile_width $tile_height $pitch [expr {$pitch - $tile_width}] $spine_height $port_row]

# rows only in the spine and the port row
# a cell in the north margin or a channel would pull the horizontal gather into a strip a few
# um tall, so those keep only pins and straps
# The ingress data comes down from M7 at the spine's south edge and runs along it to its tile,
# where the rows' pins, rails and supply via stacks left the detailed router most of its
# violations (17,000 of 26,529 after two rounds within 25 um of that edge, 359 at the north edge;
# run top-route-6). The first 16 rows above the south row stay empty as a routing band.
set south_band [expr {16 * $row_height}]
set spine_bottom [expr {$south_y + $tile_height + $south_band}]
set spine_top $north_y
set dbu [$block getDbUnitsPerMicron]
# The M7 straps begin at y = 0.513 um and 0.783 um, above the rails of the two lowest rows
# (y = 0 and 0.27 um), which then got no via stack, and 1,002 supply pins of each net were cut
# off from the grid (sign-off of top-route-10). The port row starts at its third row.
set port_bottom [expr {2 * $row_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < round($port_bottom * $dbu)} {
    odb::dbRow_destroy $row
    continue
  }
  if {[$box yMax] <= round($port_row * $dbu)} {
    continue
  }
  if {[$box yMin] < round($spine_bottom * $dbu) || [$box yMax] > round($spine_top * $dbu)} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 0.54

# constants
repair_tie_fanout -separation 2 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 2 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

# M7 supply straps, VDD and VSS alternating; the south pins use the tracks between them
set m7_strap_width 0.544
set m7_strap_pitch 10.24
set m7_strap_offset 2.576

source [file dirname [info script]]/top_pins.tcl
source [file dirname [info script]]/top_pdn.tcl
source [file dirname [info script]]/top_bumps.tcl

write_db $::env(TOP_BUILD)/floorplan.odb
