read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
