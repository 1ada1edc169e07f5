set failures 0
proc rule {passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

foreach name {FLAT_LIBS FLAT_LEFS FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SDC} {
  foreach file $::env($name) {
    if {![file readable $file]} {
      rule 0 "input: $file cannot be read"
      exit 1
    }
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}

# the partitions stay instances of their own, so that each one takes the partition's parasitics by path
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier $::env(FLAT_TOP)
set partitions [lmap cell [get_cells -filter "is_hierarchical == 1" *] {get_full_name $cell}]
if {![llength $partitions]} {
  rule 0 "input: $::env(FLAT_TOP_NETLIST) holds no partition instance"
  exit 1
}

read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PART_SPEF)
}

# port delays count from the mean clock arrival of the routed tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# a driver left without its wires, or with loads missing from them, means the files do not belong together; an
# output pin on no net, as the spare cells' are, or on a net with no load, as the tie cell of a spare that a fix took,
# has no wires to read
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp {Found (\d+) unannotated drivers.(.*)Found (\d+) partially unannotated drivers.(.*)} $annotation -> \
    bare bare_names partial partial_names]} {
  set open 0
  set wired {}
  foreach name [split $bare_names "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
        && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0))} {
      incr open
    } else {
      lappend wired $name
    }
  }
  if {$open + [llength $wired] != $bare} {
    rule 0 "parasitics: $bare drivers without parasitics counted, [expr {$open + [llength $wired]}] listed"
    exit 1
  }
  set bare [llength $wired]
  set bare_names $wired
  set text "parasitics: $bare drivers without and $partial with incomplete parasitics, $open open outputs,\
    [llength $partitions] partitions read by path"
  set names [lrange [concat $bare_names $partial_names] 0 2]
  if {[llength $names]} {
    append text ", such as [join $names {, }]"
  }
  rule [expr {$bare == 0 && $partial == 0}] $text
} else {
  rule 0 "parasitics: no annotation count in the timer's report"
}
