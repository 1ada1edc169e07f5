set failures 0
proc rule {passed text} {
  if {!$passed} {
    incr ::failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

foreach file [list $::env(TECH_LEF) $::env(ABSTRACT_LEF)] {
  if {![file readable $file]} {
    rule 0 "input: $file cannot be read"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef -library $::env(ABSTRACT_LEF)

set master [[ord::get_db] findMaster $::env(ABSTRACT_MACRO)]
if {$master eq "NULL"} {
  rule 0 "macro: $::env(ABSTRACT_MACRO) not found in $::env(ABSTRACT_LEF)"
  exit 1
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
rule [expr {[$master getType] eq "BLOCK"}] "macro: $::env(ABSTRACT_MACRO) of class [$master getType], $width x $height um"

# interfaces by edge, as the specification places them
set sides {
  {^desc_} west
  {^out_} east
  {^(clk|rst_n|scan_en|scan_mode|scan_in|scan_out)(\[|$)} north
  {^phy_rx_} south
}
set tolerance 0.05

proc edges {box} {
  lassign $box x0 y0 x1 y1
  set found {}
  if {$x0 <= $::tolerance} {
    lappend found west
  }
  if {$x1 >= $::width - $::tolerance} {
    lappend found east
  }
  if {$y0 <= $::tolerance} {
    lappend found south
  }
  if {$y1 >= $::height - $::tolerance} {
    lappend found north
  }
  return $found
}

proc shapes {mterm} {
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $found
}

# signal pins on their edge and layer
set signals 0
set wrong {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set side ""
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} {
      set side $edge
      break
    }
  }
  set layer [dict get $::env(ABSTRACT_PIN_LAYERS) [expr {$side eq "" ? "west" : $side}]]
  set found [shapes $mterm]
  set good [expr {$side ne "" && [llength $found]}]
  foreach shape $found {
    if {[lindex $shape 0] ne $layer || $side ni [edges [lrange $shape 1 4]]} {
      set good 0
    }
  }
  if {!$good} {
    lappend wrong $name
  }
}
rule [expr {$signals > 0 && ![llength $wrong]}] \
  "signal pins: [expr {$signals - [llength $wrong]}] of $signals on their interface's edge and layer[expr {[llength $wrong] ? ", not [join [lrange $wrong 0 4] {, }]" : ""}]"

# supply pins on the grid's layer, the analog pair at the PHY's south edge. Rail ends that reach the outline are
# pins as well, so other layers are named but allowed
foreach {name use} {VDD POWER VSS GROUND AVDD POWER AVSS GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    rule 0 "supply: no pin $name"
    continue
  }
  set found [shapes $mterm]
  set layers [lsort -unique [lmap shape $found {lindex $shape 0}]]
  set good [expr {[$mterm getSigType] eq $use && $::env(ABSTRACT_SUPPLY_LAYER) in $layers}]
  if {$name in {AVDD AVSS}} {
    foreach shape $found {
      if {"south" ni [edges [lrange $shape 1 4]]} {
        set good 0
      }
    }
  }
  rule $good "supply: $name, use [$mterm getSigType], [llength $found] shapes on [join $layers {, }]"
}

# every routing layer blocked over the whole outline
set blocked {}
foreach box [$master getObstructions] {
  if {[ord::dbu_to_microns [$box xMin]] <= 0 && [ord::dbu_to_microns [$box yMin]] <= 0 \
      && [ord::dbu_to_microns [$box xMax]] >= $width && [ord::dbu_to_microns [$box yMax]] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend open [$layer getName]
  }
}
rule [expr {![llength $open]}] "obstructions: [llength $blocked] routing layers blocked over the outline[expr {[llength $open] ? ", open: [join $open {, }]" : ""}]"

exit [expr {$failures > 0}]
