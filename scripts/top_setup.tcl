set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(TOP_CORNER)] ? $::env(TOP_CORNER) : "SS"}]

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)

# one corner a session
foreach vt {LVT SLVT RVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $::env(TILE_LIB)

set_thread_count $::env(NUM_CORES)
