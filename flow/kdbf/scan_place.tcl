source flow/common/open.tcl

# a first placement, only to order the scan chains by location
global_placement -density $::env(PLACE_DENSITY)

source flow/common/save.tcl
