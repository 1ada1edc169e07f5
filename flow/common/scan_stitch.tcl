# chains in the order of the plan: scan_in[c] feeds the first flop, each Q feeds the next
# flop's SCD, and the last Q drives scan_out[c] in place of its tie cell
set block [ord::get_db_block]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set chains {}
set plan [open $::env(SCAN_PLAN)]
while {[gets $plan line] >= 0} {
  lassign $line chain name
  dict lappend chains $chain $name
}
close $plan

dict for {chain names} $chains {
  set net [port_net $block "$::env(SCAN_IN)\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: no instance $name"
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $block $inst]
  }

  set out [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set iterms [$tie_net getITerms]
    if {[llength $iterms] == 1} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan: chain $chain stitched with [llength $names] flip-flops"
}
