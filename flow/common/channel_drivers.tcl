# a pin channel is closed by macros above and below, so a net that feeds macros in two
# channels runs out of one and back into the other, twice the column's width; each channel
# gets a buffer of its own on such a net, so that the shared part stays outside the channels
set block [ord::get_db_block]
set driver_master [[ord::get_db] findMaster $::env(CHANNEL_DRIVER)]

# the channel that a macro's pins face, by the y of its middle
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set channel_of {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set edge [$box yMin]
    set far [$core yMin]
    foreach other $macros {
      set top [[$other getBBox] yMax]
      if {$top <= $edge && $top > $far} {
        set far $top
      }
    }
  } else {
    set edge [$box yMax]
    set far [$core yMax]
    foreach other $macros {
      set bottom [[$other getBBox] yMin]
      if {$bottom >= $edge && $bottom < $far} {
        set far $bottom
      }
    }
  }
  dict set channel_of [$macro getName] [expr {($edge + $far) / 2}]
}

# the clock is left to the tree builder: a driver on it would clock the SRAMs one buffer after
# the capture flops that its leaves also reach
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_full_name [get_nets -of_objects $source]]
  }
}

set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $clock_nets} {
    continue
  }
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $channel_of [$inst getName]]} {
      dict lappend groups [dict get $channel_of [$inst getName]] $iterm
    }
  }
  if {[dict size $groups] < 2} {
    continue
  }
  dict for {channel iterms} $groups {
    set name "channel_driver_$added"
    set driver [odb::dbInst_create $block $driver_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $branch
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $branch
      }
    }
    $driver setDoNotTouch 1
    incr added
  }
}
puts "channels: $added drivers added"
