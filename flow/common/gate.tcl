source flow/common/open.tcl

set gate $::env(GATE_DIR)
file mkdir $gate
set findings [open $gate/findings.txt w]
set block [ord::get_db_block]

# endpoints that no constraint reaches
check_setup -verbose -unconstrained_endpoints > $gate/unconstrained.txt
puts $findings "checked unconstrained 1"

# legal placement, macros included
if {[catch {check_placement -verbose -report_file_name $gate/placement.json} message]} {
  puts $findings "placement - [string map {"\n" " "} $message]"
}
puts $findings "checked placement [llength [$block getInsts]]"

# macros placed and inside the die
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts $findings "macros [$inst getName] unplaced"
  } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
              || [$box yMax] > [$die yMax]} {
    puts $findings "macros [$inst getName] outside the die"
  }
}
puts $findings "checked macros $macros"

# supply pins on a net, and each supply net in one piece
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    incr pins
    if {[$iterm getNet] eq "NULL"} {
      puts $findings "supply [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
puts $findings "checked supply $pins"
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[catch {check_power_grid -net [$net getName] -error_file $gate/grid_[$net getName].txt} message]} {
    puts $findings "grid [$net getName] [string map {"\n" " "} $message]"
  }
}
puts $findings "checked grid $supplies"

# signal nets without wires, once the level is routed
if {$::env(ROUTED)} {
  set nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    incr nets
    if {[$net getWire] eq "NULL"} {
      puts $findings "unrouted [$net getName] no wire"
    }
  }
  puts $findings "checked unrouted $nets"
}

close $findings

# the netlist that the equivalence proof takes where the flow stops before its final stage
write_verilog $gate/netlist.v
