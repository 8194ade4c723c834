set platform $::env(PLATFORM_DIR)
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "SS"}]

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)

# one corner a session, or slow and fast together for repair after the tree
# the tile's view of each corner lies beside the slow one
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT RVT} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty {*}$scene $lib
    }
  }
  read_liberty {*}$scene [file join [file dirname $::env(TILE_LIB)] agg_tile_$corner.lib]
}

set_thread_count $::env(NUM_CORES)

# The tile's clock insertion delay at one corner, from its view: the mean of the rising and
# falling maximum clock tree path, which is also what the tree builder balances the tile's clock
# pin against.
proc tile_insertion {corner} {
  set view [open [file join [file dirname $::env(TILE_LIB)] agg_tile_$corner.lib]]
  set text [read $view]
  close $view
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-\d.]+)"\)} \
    $text -> rise fall]} {
    error "agg_tile_$corner.lib has no maximum clock tree path"
  }
  return [expr {($rise + $fall) / 2}]
}

# legalisation
# Every cell keeps a free site on each side. Abutted, the column packs' logic and the skids'
# hold buffers left most of the detailed router's end-of-line and short violations on M2 and M3
# (run top-route-9).
set_placement_padding -global -left 1 -right 1
