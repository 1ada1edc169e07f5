source flow/common/open.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)/$::env(STAGE)
file mkdir $reports

proc fail {message} {
  puts "FAIL eco: $message"
  exit 1
}

proc inst_of {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no cell $name in the start"
  }
  return $inst
}

proc net_of {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in the start"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is open in the start"
  }
  return $net
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    fail "[$net getName] has no driver"
  }
  return [$iterm getInst]
}

proc master {inst} {
  return [[$inst getMaster] getName]
}

# the cluster's cells, by name from the spare map of the start
set cluster $::env(ECO_CLUSTER)
set spares [dict create]
set map [open $::env(ECO_SPARE_MAP)]
while {[gets $map line] >= 0} {
  if {![regexp {^  (\S+) (\S+) \S+ \S+ \S+(.*)$} $line -> name cell rest]} {
    continue
  }
  if {![string match "${cluster}_*" $name] || [string match *_tie* $name]} {
    continue
  }
  if {[lindex $rest 0] eq "used"} {
    fail "$name is marked used in the spare map"
  }
  dict lappend spares $cell [inst_of $name]
}
close $map
proc spare {cell {index 0}} {
  if {![dict exists $::spares $cell] || [llength [dict get $::spares $cell]] <= $index} {
    fail "no $cell in cluster $::cluster of the spare map"
  }
  return [lindex [dict get $::spares $cell] $index]
}
set register [spare sg13g2_sdfrbp_1]
set next_state [spare sg13g2_mux2_2]
set offer_gate [spare sg13g2_a21oi_2]
set status_inverter [spare sg13g2_inv_2 1]
set end_gate [spare sg13g2_nor2_2]
set stop_gate [spare sg13g2_or2_2]
set keep_inverter [spare sg13g2_inv_2 0]

# nets of the start that the fix reads, each checked against the plan's structure
set rejected [net_of $::env(ECO_REJECTED_NET)]
set gate [driver $rejected]
if {[master $gate] ne "sg13g2_nor3_1" || [[$gate findITerm A] getNet] ne [net_of u_dec.word_gates_ok]} {
  fail "[$rejected getName] is not the nor3 of u_dec.word_gates_ok"
}
set rejected_gate $gate
set pulse_status [net_of $::env(ECO_PULSE_STATUS_NET)]
set gate [driver $pulse_status]
set offers {}
foreach iterm [$pulse_status getITerms] {
  if {[$iterm getInst] ne $gate} {
    lappend offers $iterm
  }
}
if {[master $gate] ne "sg13g2_a21oi_1" || [[$gate findITerm A1] getNet] ne [net_of u_dec.word_gates_ok]
    || [llength $offers] != 2} {
  fail "[$pulse_status getName] is not the a21oi of u_dec.word_gates_ok with two loads"
}
set pulse_take_n [net_of $::env(ECO_PULSE_TAKE_NET)]
set gate [driver $pulse_take_n]
if {[master $gate] ne "sg13g2_nand2b_1" || [[$gate findITerm B] getNet] ne [net_of u_dec.in_pulse]
    || [[$rejected_gate findITerm C] getNet] ne $pulse_take_n || [[[driver $pulse_status] findITerm B1] getNet] ne $pulse_take_n} {
  fail "[$pulse_take_n getName] is not the taken-payload term of u_dec.in_pulse"
}
set header_take_n [net_of $::env(ECO_HEADER_TAKE_NET)]
set gate [driver $header_take_n]
set error_run [inst_of {u_dec.error_run$_DFFE_PP0P_}]
set error_gate [driver [pin_net $error_run D]]
if {[master $gate] ne "sg13g2_or2_1" || [[$error_gate findITerm A1] getNet] ne $header_take_n} {
  fail "[$header_take_n getName] is not the header-taken enable of u_dec.error_run"
}
set in_pulse [inst_of {u_dec.in_pulse$_DFFE_PP0P_}]
set pulse_next [pin_net $in_pulse D]
if {[master [driver $pulse_next]] ne "sg13g2_inv_1" || [master [driver [pin_net [driver $pulse_next] A]]] ne "sg13g2_a22oi_1"} {
  fail "u_dec.in_pulse's D pin is not driven by an inverted a22oi"
}

# the chain link that the register joins, its scan enable and the decoder's core reset
set chain_from [inst_of $::env(ECO_CHAIN_FROM)]
set chain_to [inst_of $::env(ECO_CHAIN_TO)]
set chain_net [pin_net $chain_from Q]
if {[pin_net $chain_to SCD] ne $chain_net} {
  fail "[$chain_to getName] does not follow [$chain_from getName] in a chain"
}
set scan_enable [pin_net $chain_to SCE]
set core_reset [pin_net [inst_of $::env(ECO_RESET_FROM)] RESET_B]
set clock_before [[pin_net $register CLK] getName]

source flow/kdbf/eco_slack.tcl
set start_names {}
foreach net [list $rejected $pulse_status $pulse_take_n $header_take_n $pulse_next $chain_net $scan_enable $core_reset] {
  lappend start_names [$net getName]
}
source flow/common/extract.tcl
touched_slack $reports/slack_before.txt $start_names [$register getName]

# the spares are held from their placement on: the used ones are freed for the rewiring and held again after it
set used [list $register $next_state $offer_gate $status_inverter $end_gate $stop_gate $keep_inverter]
foreach inst $used {
  $inst setDoNotTouch 0
}
set freed {}
foreach net [list $rejected $pulse_status $pulse_take_n $header_take_n $pulse_next $chain_net $scan_enable $core_reset] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend freed $net
  }
}

# lift the used pins off the cluster's ties
set ties {}
foreach {inst pins} [list $register {D SCD SCE RESET_B} $next_state {A0 A1 S} $offer_gate {A1 A2 B1} \
    $status_inverter {A} $end_gate {A B} $stop_gate {A B} $keep_inverter {A}] {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match "${cluster}_*_net_*" [$net getName]]} {
      fail "[$inst getName]/$pin is not on a tie net of $cluster"
    }
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed $net
    }
    $iterm disconnect
    lappend ties $net
  }
}
set ties [lsort -unique $ties]

# new nets of the register
proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name already exists"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}
set run [new_net u_dec.param_run]
set run_n [new_net u_dec.param_run_n]
set run_next [new_net u_dec.param_run_next]
set run_keep [new_net u_dec.param_run_keep]
set run_end [new_net u_dec.param_run_end]
set run_stop [new_net u_dec.param_run_stop]
set pulse_status_n [new_net u_dec.pulse_status_n]
set pulse_offer [new_net u_dec.pulse_offer]

# the plan's connections: a rejected PULSE in a run no longer offers its word to the status queue, and the register
# loads the rejected term when a payload is taken and otherwise keeps its value until a header other than a PULSE's
# is taken
foreach iterm $offers {
  $iterm disconnect
  $iterm connect $pulse_offer
}
[$status_inverter findITerm A] connect $pulse_status
[$status_inverter findITerm Y] connect $pulse_status_n
[$offer_gate findITerm A1] connect $rejected
[$offer_gate findITerm A2] connect $run
[$offer_gate findITerm B1] connect $pulse_status_n
[$offer_gate findITerm Y] connect $pulse_offer
[$end_gate findITerm A] connect $header_take_n
[$end_gate findITerm B] connect $pulse_next
[$end_gate findITerm Y] connect $run_end
[$stop_gate findITerm A] connect $run_n
[$stop_gate findITerm B] connect $run_end
[$stop_gate findITerm X] connect $run_stop
[$keep_inverter findITerm A] connect $run_stop
[$keep_inverter findITerm Y] connect $run_keep
[$next_state findITerm S] connect $pulse_take_n
[$next_state findITerm A0] connect $rejected
[$next_state findITerm A1] connect $run_keep
[$next_state findITerm X] connect $run_next
[$register findITerm D] connect $run_next
[$register findITerm RESET_B] connect $core_reset
[$register findITerm Q] connect $run
[$register findITerm Q_N] connect $run_n

# stitch the register into the chain between the two flip-flops
[$chain_to findITerm SCD] disconnect
[$chain_to findITerm SCD] connect $run
[$register findITerm SCD] connect $chain_net
[$register findITerm SCE] connect $scan_enable

# the chain description of the start, with the register after its predecessor
set in [open $::env(ECO_BASE_CHAINS)]
set out [open $::env(ECO_CHAINS) w]
set found 0
while {[gets $in line] >= 0} {
  puts $out $line
  if {[lindex $line 1] eq [$chain_from getName]} {
    puts $out "[lindex $line 0] [$register getName]"
    incr found
  }
}
close $in
close $out
if {$found != 1} {
  fail "[$chain_from getName] stands $found times in $::env(ECO_BASE_CHAINS)"
}

# a tie net left without a load keeps its tie cell, so that the netlist keeps the cell, and loses its wire
set kept_ties $ties
if {[[pin_net $register CLK] getName] ne $clock_before} {
  fail "the register's clock changed"
}

# every net that the fix loads stays within the level's fanout limit
foreach net [list $rejected $pulse_status $pulse_take_n $header_take_n $pulse_next $chain_net $scan_enable $core_reset] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $::env(ECO_MAX_FANOUT)} {
    fail "[$net getName] drives $loads loads, over $::env(ECO_MAX_FANOUT)"
  }
}
foreach inst $used {
  $inst setDoNotTouch 1
}

# the changed nets lose their wires, and a session of their own routes them with the new nets
set changed [concat $rejected $pulse_status $pulse_take_n $header_take_n $pulse_next $chain_net $scan_enable $core_reset $kept_ties]
set added [list $run $run_n $run_next $run_keep $run_end $run_stop $pulse_status_n $pulse_offer]
set out [open $reports/nets_changed.txt w]
foreach net $changed {
  puts $out "[$net getName] changed"
}
foreach net $added {
  puts $out "[$net getName] new"
}
close $out

foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach net [lsort -unique $freed] {
  $net setDoNotTouch 1
}
set out [open $reports/touched_nets.txt w]
puts $out [$register getName]
puts $out $start_names
close $out
source flow/common/save.tcl
