set stage [expr {[info exists ::env(TOP_PICTURE_STAGE)] ? $::env(TOP_PICTURE_STAGE) : "place"}]
read_db $::env(TOP_BUILD)/$stage.odb

proc draw_top {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # one colour for each unit of the spine
  set group 0
  foreach unit {u_retime_pin u_retime_tile u_tile_skid u_column u_stream u_output_buffer} {
    select -type Inst -name "*$unit*" -highlight $group
    incr group
  }

  set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
  save_image -resolution [expr {$width / 800.0}] $::env(TOP_BUILD)/$::stage.png
}

gui::show draw_top false
