# extraction at nominal, its capacitance scaled for the slow and fast corners as the sign-off takes them
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set nominal [file rootname $::env(DB_OUT)].spef
write_spef $nominal
foreach corner $::env(CORNERS) {
  set scaled [file rootname $nominal]_$corner.spef
  exec python3 flow/common/scale_spef.py $nominal $scaled $::env(CAP_SCALE_[string toupper $corner])
  read_spef -corner $corner $scaled
}
