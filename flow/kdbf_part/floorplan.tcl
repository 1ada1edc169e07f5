source flow/common/open.tcl

# outline
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)
source flow/common/tracks.tcl

# macros, pins and lane column, planned from the netlist
source $::env(FLOORPLAN_PLAN)
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# scan flops, before the grid is built
source flow/common/scan_swap.tcl
source flow/common/capture_flops.tcl
source flow/common/channel_drivers.tcl

source flow/kdbf_part/pdn.tcl

report_design_area
source flow/common/save.tcl
