source flow/common/open.tcl

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(ABSTRACT_LIB)].spef
read_spef [file rootname $::env(ABSTRACT_LIB)].spef
write_timing_model -corner $::env(CORNERS) -library_name $::env(DESIGN)_$::env(CORNERS) $::env(ABSTRACT_LIB)
if {$::env(ABSTRACT_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
