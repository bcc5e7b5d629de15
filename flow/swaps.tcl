# Threshold swaps by slack, shared by the ECO stages

set slower {SL L L R}
set faster {R L L SL}
set swaps {}

proc flavour_swap {inst order} {
  set master [get_property $inst ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem tag]} {
    return ""
  }
  if {![dict exists $order $tag]} {
    return ""
  }
  set cell [get_lib_cells -quiet */$stem[dict get $order $tag]]
  if {$cell eq ""} {
    return ""
  }
  return [lindex $cell 0]
}

# The pins of a path from the end backwards, as find_timing_paths lists
# them, by name. Asking for a pin's clocks updates the timing graph and frees
# the paths found, so every path's pins are listed before that.
proc path_pin_names {end} {
  return [lmap pin [[$end path] pins] {get_full_name $pin}]
}

# The cells of a path from its launching register to the last gate before
# the capturing one. The path's pins go on through the clock network, so the
# walk stops at the first pin that carries a clock: a register's or a
# partition's clock pin. Without that stop, a path launched by a partition
# copy (which is no register cell) walked on into the top's clock tree and a
# clock buffer was swapped.
proc path_cells {pin_names} {
  set cells {}
  foreach name [lrange $pin_names 1 end] {
    # A path from an input port ends the walk at the port
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_property $pin clocks]]} {
      break
    }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    if {$inst_name ni $cells} {
      lappend cells $inst_name
    }
    if {[get_property $pin direction] eq "input" && [regexp {^(SDF|DFF|ICG)} [get_property $inst ref_name]]} {
      break
    }
  }
  return $cells
}

proc output_slack {name delay} {
  set worst ""
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set value [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# The worst slack of one check over every path group and corner, from the
# paths themselves. The timer's worst_slack is updated incrementally after a
# swap and read -1003.1 ps in run clean-3 where no path was below +8.8 ps
# (runs/part_hold_cells.rst), so the guard does not use it.
proc current_worst {delay} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set value [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

proc repair_by_swaps {delay corner target_ps order guard_delay guard_ps} {
  global swaps
  set other [current_worst $guard_delay]
  for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay $delay -corner $corner -slack_max $target_ps \
      -group_path_count 500 -endpoint_path_count 1]
    if {![llength $ends]} {
      break
    }
    # A swap rebuilds the timing graph under the paths found, so their cells
    # are listed by name before any swap
    set count [llength $ends]
    set paths [lmap end $ends {path_pin_names $end}]
    unset ends
    set paths [lmap pin_names $paths {path_cells $pin_names}]
    set changed 0
    foreach cells $paths {
      foreach name $cells {
        set slack [output_slack $name $guard_delay]
        if {$slack eq "" || $slack < $guard_ps} {
          continue
        }
        set inst [get_cells $name]
        set master [get_property $inst ref_name]
        set cell [flavour_swap $inst $order]
        if {$cell eq ""} {
          continue
        }
        replace_cell $inst $cell

        # A swap goes back if the other check, on the cell's own paths or
        # anywhere else, falls below the guard or below its worst of the
        # moment before. Its new input load reaches paths that do not pass
        # the cell, so the whole design is read again.
        set after [output_slack $name $guard_delay]
        set other_after [current_worst $guard_delay]
        if {$after < min($guard_ps, $other) || $other_after < min($guard_ps, $other)} {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          continue
        }
        set other $other_after
        lappend swaps "$name $master [get_property $inst ref_name]"
        incr changed
        break
      }
    }
    puts [format "%s swaps, round %d: %d failing endpoints, %d cells swapped, other check's worst %.1f ps" \
      $delay $round $count $changed $other]
    if {!$changed} {
      break
    }
  }
}

# Slew and capacitance misses left after routing
# The resizing round's incremental route may reroute nets that its repair did
# not touch: in run clean-10 the top's net6692 grew from 30.1 to 39.2 fF, and
# its load read 335.2 ps against the 320 ps limit (runs/clean_10.rst). A swap
# of the net's driver to its fastest flavour keeps the footprint and every
# wire. It stays only where the other checks keep their worst or the guard.
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      if {$name ni $pins} {
        lappend pins $name
      }
    }
  }
  return $pins
}

proc repair_electrical_by_swaps {guard_ps} {
  global swaps
  set fastest {R SL L SL}
  set setup [current_worst max]
  set hold [current_worst min]
  set drivers {}
  foreach name [electrical_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [get_cells -of_objects $driver]
      set inst_name [get_full_name $inst]
      if {$inst_name ni $drivers} {
        lappend drivers $inst_name
      }
    }
  }
  set changed 0
  foreach name $drivers {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    set cell [flavour_swap $inst $fastest]
    if {$cell eq ""} {
      continue
    }
    replace_cell $inst $cell
    set setup_after [current_worst max]
    set hold_after [current_worst min]
    if {$setup_after < min($guard_ps, $setup) || $hold_after < min($guard_ps, $hold)} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      continue
    }
    set setup $setup_after
    set hold $hold_after
    lappend swaps "$name $master [get_property $inst ref_name]"
    incr changed
  }
  puts [format "electrical swaps: %d drivers of slew or capacitance misses, %d swapped to their fastest flavour, %d misses left" \
    [llength $drivers] $changed [llength [electrical_violators]]]
}
