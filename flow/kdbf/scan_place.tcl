source flow/common/open.tcl

# a first placement, only to order the scan chains by location
global_placement -density $::env(PLACE_DENSITY)

# the word-clock flops make a chain of their own, so that no chain crosses between the clocks
set out [open $::env(WORD_CLOCK_FLOPS) w]
foreach flop [all_registers -clock wclk] {
  puts $out [get_full_name $flop]
}
close $out

source flow/common/save.tcl
