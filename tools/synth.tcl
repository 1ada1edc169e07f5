set reports $::env(REPORTS_DIR)
file mkdir $reports

# libraries, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set_thread_count $::env(THREADS)

# registers as written, so that the rtl check and the equivalence proof pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $::env(DESIGN) {*}$parameters $::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -stages $::env(SYNTH_STAGES_DIR)

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_register_record -flat $reports/synth_registers.tsv
write_netlist $::env(NETLIST)
