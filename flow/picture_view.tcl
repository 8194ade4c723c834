gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# one colour for each pipeline unit
set group 0
foreach unit {u_ingress u_sort u_reduce u_carry u_egress} {
  select -type Inst -name "$unit.*" -highlight $group
  incr group
}

set width [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]}]
save_image -resolution [expr {$width / 640.0}] $::env(LEVEL_DIR)/$::env(PICTURE_STAGE).png
