# Procedures shared by the sessions of the resizing round

# Slew, capacitance and fanout misses, listed in a report
proc electrical_misses {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}

# The router's arguments, the same in both sessions
proc resize_route_args {} {
  global report_dir
  return [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $report_dir/resize_drc.rpt]
}

# Drivers of slew misses, sized up on their extracted wires
# repair_design can size a weak driver at the far end of a long wire one
# step up and take its net as repaired, where the extracted wire needs
# several steps. So each driver of a slew miss is sized here first: to the
# smallest cell of its function and flavour whose net is within the limit
# less MARGIN_PCT percent at every pin, as the extraction gives it. A driver
# that no size brings there is left as it was, for repair_design.
proc net_slew_worst {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc size_up_slew_drivers {margin_pct} {
  set target [expr {[sta::max_slew_check_limit] * (1.0 - $margin_pct / 100.0)}]
  set drivers {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      if {![dict exists $drivers $inst_name]} {
        dict set drivers $inst_name $net
      }
    }
  }
  set sized 0
  dict for {inst_name net} $drivers {
    set inst [get_cells $inst_name]
    set master [get_property $inst ref_name]
    if {![regexp {^(.+?)x(p?[0-9]+f?)_ASAP7_75t_(SL|L|R)$} $master -> base drive tag]} {
      continue
    }
    set before [net_slew_worst $net]
    set choices {}
    foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_$tag] {
      set name [get_name $cell]
      if {[regexp "^[string map {+ \\+} $base]x(p?\[0-9\]+f?)_ASAP7_75t_$tag\$" $name] && $name ne $master} {
        lappend choices [list [get_property $cell area] $name]
      }
    }
    set chosen ""
    foreach choice [lsort -real -index 0 $choices] {
      set name [lindex $choice 1]
      if {[catch {replace_cell $inst [lindex [get_lib_cells */$name] 0]}]} {
        continue
      }
      set slew [net_slew_worst $net]
      if {$slew <= $target} {
        set chosen $name
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      puts [format "slew driver %s (%s): %.1f ps, no size of its function and flavour reaches %.1f ps" \
        $inst_name $master $before $target]
      continue
    }
    puts [format "slew driver %s: %s to %s, %.1f to %.1f ps on its extracted net" \
      $inst_name $master $chosen $before [net_slew_worst $net]]
    incr sized
  }
  puts "slew drivers: [dict size $drivers] drivers of slew misses, $sized sized up"
}
