# An SRAM's capture registers sit behind a clock gate of their own. Where their earliest clock arrival is not
# at least the margin after the SRAM's, buffers go in ahead of that gate's clock input, so the capture edge
# never precedes the read edge. The later capture also widens the SRAM's read path.
proc gate_of {clock_pin} {
  set pin $clock_pin
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_property $cell liberty_cell]
    if {[get_property $lib_cell is_clock_gate]} {
      return $cell
    }
    if {![get_property $lib_cell is_buffer]} {
      return ""
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

proc capture_loads {pin} {
  set pins {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return $pins
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {$clock ne ""} {
      lappend pins $clock
    } elseif {[get_property [get_property $cell liberty_cell] is_buffer]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pins {*}[capture_loads $output]
      }
    }
  }
  return $pins
}

proc capture_clock_pins {sram} {
  set pins {}
  foreach out [get_pins [get_full_name $sram]/A_DOUT*] {
    lappend pins {*}[capture_loads $out]
  }
  if {[llength $pins] == 0} {
    error "capture clocks: no capture flops found for [get_full_name $sram]"
  }
  return $pins
}

proc earliest_capture {sram} {
  return [lindex [lsort -real [lmap pin [capture_clock_pins $sram] {get_property $pin arrival_max_rise}]] 0]
}

# margins holds each SRAM cell's margin, as pairs of cell and margin
proc delay_capture_gates {margins cell trims rounds} {
  set inserted 0
  foreach sram [get_cells -filter "is_memory"] {
    set name [get_full_name $sram]
    set master [get_property $sram ref_name]
    if {![dict exists $margins $master]} {
      error "capture clocks: no margin for $master"
    }
    set margin [dict get $margins $master]
    set buffers {}
    for {set round 0} {$round < $rounds} {incr round} {
      set sram_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      set early {}
      foreach pin [capture_clock_pins $sram] {
        if {[get_property $pin arrival_max_rise] < $sram_arrival + $margin} {
          set gate [gate_of $pin]
          if {$gate eq ""} {
            error "capture clocks: [get_full_name $pin] of $name has no clock gate of its own"
          }
          dict set early [get_full_name $gate] 1
        }
      }
      if {[dict size $early] == 0} {
        break
      }
      foreach gate [dict keys $early] {
        set base [string map {. _ / _ \[ _ \] _} $gate]_delay$round
        insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] -buffer_name $base -net_name $base
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $gate/CLK]] -filter "direction == output"]
        lappend buffers [get_full_name [get_cells -of_objects $driver]]
        incr inserted
      }
      estimate_parasitics -placement
    }

    # one buffer can overshoot the margin by 0.1 ns, which makes its capture flops the level's latest sinks, so each
    # takes the strongest of the trim cells that still keeps the margin
    set sram_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    foreach buffer $buffers {
      foreach trim $trims {
        set kept [get_property [get_cells $buffer] ref_name]
        replace_cell [get_cells $buffer] $trim
        estimate_parasitics -placement
        if {[earliest_capture $sram] < $sram_arrival + $margin} {
          replace_cell [get_cells $buffer] $kept
          estimate_parasitics -placement
          break
        }
      }
    }
    set earliest [earliest_capture $sram]
    set sram_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    puts [format "capture clocks: %s clock %.3f ns, %d capture flops from %.3f ns%s" $name $sram_arrival \
      [llength [capture_clock_pins $sram]] $earliest \
      [join [lmap buffer $buffers {format ", %s %s" $buffer [get_property [get_cells $buffer] ref_name]}] ""]]
    if {$earliest < $sram_arrival + $margin} {
      error "capture clocks: $name still has capture flops before its clock plus $margin ns"
    }
  }
  puts "capture clocks: $inserted delay buffers"
}
