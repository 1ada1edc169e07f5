read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)

# a window of the layout where IMAGE_AREA gives one, in um, with the cells and nets of IMAGE_HIGHLIGHT lit
set area {}
if {[info exists ::env(IMAGE_AREA)]} {
  set area [list -area $::env(IMAGE_AREA)]
}
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  lappend area -display_option {Nets/Signal false} -display_option {Nets/Clock false}
  select -type Inst -name $::env(IMAGE_HIGHLIGHT) -highlight 0
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$area \
  -display_option {Tracks/Pref false} -display_option {{Tracks/Non Pref} false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_OUT)
