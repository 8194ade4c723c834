# routing layers and capacity, for the global route and the ECO
# The global router takes a layer as blocked over a macro when the layer below is obstructed
# there and the layer above lies outside the routing range, so with M7 as the top layer it
# gave M7 over the tiles no capacity and the pin nets fell onto M3 and M5. M8 is named as the
# top layer with no capacity instead, so that M7 over the tiles keeps its tracks and no signal
# is given M8.
set_routing_layers -signal M2-M8 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the south row, from the tiles
set row_bottom 1e9
set row_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "agg_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
  }
}
set die [$block getDieArea]

# gcells that straddle the row's edges also serve the tile pins and the margin, so the
# region stops about two gcells short of them
set edge [expr {round(1.2 * $dbu)}]
set row_bottom [expr {$row_bottom + $edge}]
set row_top [expr {$row_top - $edge}]

# Over the south row the tiles own M1 to M6, and the pin nets cross it on M7. The tile abstract
# blocks those layers, yet the router still assigned pin nets to M3 and M5 there, so their
# capacity over each tile of the row is taken away outright. The channels and margins of the row
# keep M5 and M6: the router halves M7 over the tiles, as a layer above an obstructed one that
# needs wide vias, and with every lower layer of the channels taken the nets across the row
# overflowed M7 over the middle tiles by one track in 10,000 gcells (probe on top-cts-23). M2 to
# M4 are taken there, because the router took 1,679 of the 5,770 nets across the row down the
# channels on M3, whose 36 ohm/um over 120 um no buffer can break, and those nets gave most of
# the 2,691 pins over the slew limit at SS (run top-route-10).
set band [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns $row_bottom] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns $row_top]]
foreach layer {M2 M3 M4} {
  set_global_routing_region_adjustment $band -layer $layer -adjustment 1.0
}
# M6 is taken over the whole tile, up to its edges. With the edge gcells open, the guides of
# five crossings dropped from M7 to M6 there, and the router jogged them through the tile's 1.08 um
# side margin onto the ends of its topmost supply straps (top-eco-15: 10 M6 shorts). The tile's
# pins are on M5, which keeps the edge gcells.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "agg_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    set tile_region [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns $row_bottom] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns $row_top]]
    foreach layer {M2 M3 M4 M5} {
      set_global_routing_region_adjustment $tile_region -layer $layer -adjustment 1.0
    }
    set tile_box [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    set_global_routing_region_adjustment $tile_box -layer M6 -adjustment 1.0
  }
}

# layer capacity
# Over the rows M7 is the only layer, and the router counts 4 of its tracks in a 0.57 um gcell where
# the 64 nm grid has 8 or 9: it halves a layer over an obstruction of the layer below when the via
# down is wide (record top-global-route.rst), yet no net goes down to M6 over a tile, so the wires
# there pass straight over. The 3,523 nets across the middle of the south row filled that to about
# 90%, and the last crossings were jogged on M6 through the tiles' side margins (run top-grt-29: 5
# gcells of overflow after 30 rounds, every one such a jog). M7 is therefore given 1.75 times the
# router's count, 7 tracks a gcell, which leaves the straps' clearance and room for the detailed
# router's detours.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 -0.75
set_global_routing_layer_adjustment M8 1.0
