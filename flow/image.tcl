# openroad -exit flow/image.tcl, with IMAGE_DEF and IMAGE_PNG set
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeram_256x128.lef
read_def $::env(IMAGE_DEF)

# the display settings hold only inside a session of the viewer
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  # the placement picture shows density, the routed one its wires
  gui::set_display_controls "Heat Maps/Placement Density" visible [expr {![info exists ::env(IMAGE_ROUTED)]}]
  gui::fit
  save_image -resolution [expr {[info exists ::env(IMAGE_ROUTED)] ? 0.8 : 0.4}] $::env(IMAGE_PNG)
} false
