read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible false
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_OUT)
