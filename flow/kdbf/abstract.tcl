source flow/common/open.tcl

# the final stage's extraction, scaled for this corner
read_spef -corner $::env(CORNERS) $::env(ABSTRACT_SPEF)

write_timing_model -corner $::env(CORNERS) -library_name $::env(DESIGN)_$::env(CORNERS) $::env(ABSTRACT_LIB)
if {$::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
