source flow/common/open.tcl

source flow/common/extract.tcl
write_timing_model -corner $::env(CORNERS) -library_name $::env(DESIGN)_$::env(CORNERS) $::env(ABSTRACT_LIB)
if {$::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
