# libraries by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# design: the last stage's database, or the netlist for the floorplan
if {$::env(DB_IN) ne ""} {
  read_db $::env(DB_IN)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# once the tree stands, port delays count from the mean clock arrival
if {$::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
