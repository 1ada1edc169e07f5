# AVDD and AVSS: TopMetal2 straps from pins on the south edge up to the PHY's own bars,
# AVDD first and AVSS second from the edge; an AVSS strap crosses the AVDD bar without a via
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layer [$tech findLayer TopMetal2]
set via [$tech findVia TopVia2EWNS]
set width [ord::microns_to_dbu $::env(ANALOG_STRAP_WIDTH)]
set cut_pitch [ord::microns_to_dbu 1.96]
set cut_margin [ord::microns_to_dbu 0.95]
set straps 4

set phy NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PHY)} {
    set phy $inst
  }
}

foreach name {AVDD AVSS} share {0.25 0.75} {
  set net [$block findNet $name]
  set bar [[$phy findITerm $name] getBBox]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set wire [odb::dbSWire_create $net ROUTED]
  set span [expr {([$bar xMax] - [$bar xMin]) / $straps}]
  for {set strap 0} {$strap < $straps} {incr strap} {
    set x0 [expr {([$bar xMin] + int(($strap + $share) * $span) - $width / 2) / 10 * 10}]
    set x1 [expr {$x0 + $width}]
    odb::dbSBox_create $wire $layer $x0 0 $x1 [$bar yMax] STRIPE

    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x0 0 $x1 $width
    $pin setPlacementStatus FIRM

    # cuts where the strap lies over its own bar
    for {set x [expr {$x0 + $cut_margin}]} {$x <= $x1 - $cut_margin} {incr x $cut_pitch} {
      for {set y [expr {[$bar yMin] + $cut_margin}]} {$y <= [$bar yMax] - $cut_margin} {incr y $cut_pitch} {
        odb::dbSBox_create $wire $via $x $y STRIPE
      }
    }
  }
  puts "analog: $name has $straps straps from the south edge to the PHY"
}
