# one capture flop of u_ct.u_a0 moved onto the net ahead of its SRAM's leaf, so it is clocked before the SRAM;
# the clock report must then fail
source flow/common/open.tcl
set block [ord::get_db_block]
set sram [$block findInst u_ct.u_a0.u_macro]

set upstream NULL
foreach iterm [[[$sram findITerm A_CLK] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set upstream [[[$iterm getInst] findITerm A] getNet]
  }
}
if {$upstream eq "NULL"} {
  error "early capture: no buffer drives the clock of u_ct.u_a0.u_macro"
}
set flop [$block findInst {u_ct.captured_a0[0]$_DFF_P_}]
if {$flop eq "NULL"} {
  error "early capture: no flop u_ct.captured_a0[0]"
}
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect $upstream
puts "early capture: [$flop getName] moved onto [$upstream getName]"

estimate_parasitics -placement
set reports $::env(REPORTS)
file mkdir $reports
source flow/common/clock_report.tcl
