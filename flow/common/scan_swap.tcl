# every flip-flop becomes its scan twin under the same name, with the enable on the scan
# enable port; swapMaster refuses a master with more pins, so each is made anew
set twins {}
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain $scan
}
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} {
  error "scan: no net $::env(SCAN_ENABLE)"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped"
