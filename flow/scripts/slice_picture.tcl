# Picture of a placed slice, with the top's units in colours
# Run as: QT_QPA_PLATFORM=offscreen openroad -gui slice_picture.tcl, with PICTURE_LEFS, PICTURE_DEF and PICTURE_PNG set

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible false
}

# dispatcher, crossbar, merger and reset synchronizer, in highlight groups 0 to 3
set group 0
foreach unit {u_dispatch u_xbar u_merge u_reset_sync} {
  select -type Inst -name "$unit.*" -highlight $group
  incr group
}

# The whole die at 2.5 um a pixel; without -area the picture of a die this
# size is not written.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution 2.5 $::env(PICTURE_PNG)
exit
