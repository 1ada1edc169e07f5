# the level's routed layout at the slow and fast corners, as its sign-off times it
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

set fields {}
foreach side {max min} {
  lappend fields $side [format %.3f [sta::worst_slack -$side]]
}
puts "SLACK $fields"

# the register that stays nearest the mean clock arrival at both corners
if {[info exists ::env(HANDOFF_OUT)]} {
  set arguments [at_mean_arrival $::env(HANDOFF_CLOCK)]
  set index [lsearch $arguments -reference_pin]
  if {$index < 0} {
    puts "FAIL no reference pin for $::env(HANDOFF_CLOCK): $arguments"
    exit 1
  }
  set pin [get_full_name [lindex $arguments $index+1]]
  set file [open $::env(HANDOFF_OUT) w]
  puts $file $pin
  close $file
  puts "REFERENCE $pin"
}
