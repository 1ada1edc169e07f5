# the route's wiring of the changed and new nets, encoded into the patched database, so that the database keeps its
# own order of ports and nets; then the antennas, the touched paths on the new wires, and the stage's database
source flow/common/open.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(REPORTS_DIR)/$::env(STAGE)

# one net's DEF wiring: paths of points, vias and patches
proc encode_wiring {net text} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $text]
  set index 0
  set x 0
  set y 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token in {+ ;}} {
      incr index
    } elseif {$token in {ROUTED NEW}} {
      set layer [$::tech findLayer [lindex $tokens [incr index]]]
      if {$layer eq "NULL"} {
        error "eco finish: no layer [lindex $tokens $index] in [$net getName]"
      }
      $encoder newPath $layer ROUTED
      incr index
    } elseif {$token eq "("} {
      set values {}
      while {[lindex $tokens [incr index]] ne ")"} {
        lappend values [lindex $tokens $index]
      }
      incr index
      if {[lindex $values 0] ne "*"} {
        set x [lindex $values 0]
      }
      if {[lindex $values 1] ne "*"} {
        set y [lindex $values 1]
      }
      $encoder addPoint $x $y {*}[lrange $values 2 end]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      incr index 7
    } else {
      set via [$::tech findVia $token]
      if {$via eq "NULL"} {
        error "eco finish: no via $token in [$net getName]"
      }
      $encoder addTechVia $via
      incr index
    }
  }
  $encoder end
}

# each routed net's entry in the route's DEF
set routed {}
set list [open $::env(ECO_NETS)]
while {[gets $list line] >= 0} {
  lappend routed [lindex $line 0]
}
close $list
set entries [dict create]
set def [open $::env(ECO_ROUTED_DEF)]
set inside 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+)} $line -> name]} {
    set entry {}
  }
  append entry " $line"
  if {[regexp {;\s*$} $line] && $name in $routed} {
    dict set entries $name $entry
  }
}
close $def

foreach name $routed {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $entries $name]} {
    puts "FAIL eco finish: net $name is missing from the patched layout or the route"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    puts "FAIL eco finish: net $name still has wires in the patched layout"
    exit 1
  }
  set wiring [lindex [regexp -inline {\+ ROUTED.*} [dict get $entries $name]] 0]
  if {$wiring ne ""} {
    encode_wiring $net $wiring
  } elseif {[llength [$net getITerms]] > 1} {
    puts "FAIL eco finish: net $name is not routed"
    exit 1
  }
}

check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

source flow/kdbf/eco_slack.tcl
set list [open $reports/touched_nets.txt]
gets $list register
gets $list names
close $list
set list [open $::env(ECO_NETS)]
while {[gets $list line] >= 0} {
  lassign $line name kind
  if {$kind eq "new"} {
    lappend names $name
  }
}
close $list
source flow/common/extract.tcl
touched_slack $reports/slack_after.txt $names $register
source flow/common/save.tcl
