# Helpers of the stages from the clock tree on

# Timing with a built tree: setup and hold at both corners
proc report_stage_timing {stage} {
  global report_dir design
  set summary $report_dir/${stage}_timing.txt
  utl::teeFileBegin $summary
  puts "$design after $stage, clocks propagated"
  puts [format "%-8s %12s %14s %12s %14s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach corner {ss ff} {
    puts [format "%-8s %12.1f %14.1f %12.1f %14.1f" $corner \
      [expr {min(0, [worst_slack -max -scene $corner])}] [total_negative_slack -max -scene $corner] \
      [expr {min(0, [worst_slack -min -scene $corner])}] [total_negative_slack -min -scene $corner]]
  }
  puts "worst setup slack [format %.1f [worst_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"
  utl::teeFileEnd

  foreach corner {ss ff} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_setup_paths_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $report_dir/${stage}_hold_paths_$corner.txt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.txt
}

# Registers that an input port reaches or that reach an output port, by
# instance name. Clock and scan enable ports are left out.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fab_clk scan_en}} {
      lappend inputs $port
    }
  }
  set found {}
  set limit [expr {[llength [all_registers]] + 1000}]
  foreach {side ports key} [list -from $inputs endpoint -to [all_outputs] startpoint] {
    foreach path_end [find_timing_paths $side $ports -path_delay max -group_path_count $limit \
                        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [get_property $path_end $key]
      if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
        dict set found [get_full_name $cell] 1
      }
    }
  }
  return $found
}

# Mean insertion and spread at every register, and at the port registers,
# for each clock and corner, in ps
proc report_clock_tree {stage clocks} {
  global report_dir design
  set ports [port_registers]
  utl::teeFileBegin $report_dir/${stage}_clock.txt
  puts "$design after $stage: clock arrival at register clock pins, ps"
  puts [format "%-8s %-6s %-16s %6s %9s %9s %9s %10s" clock corner registers count mean min max "off mean"]
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      utl::error FLW 70 "$clock reaches no register through a built tree"
    }
    foreach corner [dict keys $means] {
      set mean [expr {1e12 * [dict get $means $corner]}]
      foreach group {all ports} {
        set times {}
        dict for {pin corners} $pins {
          set instance [get_full_name [get_cells -of_objects $pin]]
          if {$group eq "all" || [dict exists $ports $instance]} {
            lappend times [expr {1e12 * [dict get $corners $corner]}]
          }
        }
        if {![llength $times]} {
          continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts [format "%-8s %-6s %-16s %6d %9.1f %9.1f %9.1f %10.1f" $name $corner \
          [expr {$group eq "all" ? "all" : "port registers"}] [llength $times] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high \
          [expr {max($high - $mean, $mean - $low)}]]
      }
    }
  }
  puts ""
  foreach corner {ss ff} {
    report_clock_skew -setup -scenes $corner -digits 1
  }
  utl::teeFileEnd
}

# The router's table of resources, demand and overflow by layer
proc write_congestion {name log} {
  set lines [split $log \n]
  set first [lsearch -regexp $lines {Final congestion report}]
  if {$first < 0} {
    utl::error FLW 83 "global route printed no congestion report"
  }
  set last [lsearch -start $first -regexp $lines {^Total}]
  write_report ${name}_layers.txt [join [lrange $lines $first $last] \n]
}

proc route_overflow {log} {
  set total [lindex [regexp -all -inline -line {^Total\s.*$} $log] end]
  if {![regexp {(\d+)\s*$} $total -> overflow]} {
    utl::error FLW 84 "no overflow total in the global route's report"
  }
  return $overflow
}

proc route_violations {file} {
  if {![file exists $file]} {
    utl::error FLW 85 "the detailed router wrote no violation report"
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Extracted parasitics, one SPEF a corner under PREFIX. The kit has one set
# of extraction rules, so the corners' files hold the same extraction.
# Extraction drops the router's patches from the database in memory, so a
# stage writes its database before it calls this.
proc write_parasitics {prefix} {
  global kit_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  foreach corner {ss tt ff} {
    write_spef ${prefix}_$corner.spef
  }
}

proc read_parasitics {prefix {corners {ss ff}}} {
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Area and cells of a stage
proc report_cells {stage} {
  global report_dir design vt_tags vt_flavours
  utl::teeFileBegin $report_dir/${stage}_cells.txt
  puts "$design after $stage"
  report_design_area
  set counts [cell_counts]
  set cells [dict get $counts cells]
  foreach key {cells flops clock_gates buffers taps macros} {
    puts [format "  %-12s %8d" $key [dict get $counts $key]]
  }
  foreach tag $vt_tags flavour $vt_flavours {
    set count [dict get $counts vt_$tag]
    puts [format "  %-12s %8d  %5.1f%% of cells" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  utl::teeFileEnd
}

# Plain fillers only: they carry nothing but the rails, so they cannot break
# spacing to wires that are already there.
proc place_fillers {} {
  global vt_tags
  set fillers {}
  foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
}

# Setup and hold repair. HOLD_DELAY_CELLS names delay cells that only the
# hold repair may use: the kit's HB cells give about twice the delay of a
# BUFx2 for their area at FF, and the partition's final utilisation was 2.1
# points over its target with 3,910 BUFx2 hold buffers (run clean-2). The
# flow's dont-use list bars them everywhere else. Without the setting, the
# repair is the one call that it was before.
proc repair_setup_hold {} {
  global dont_use_cells
  set delay_cells {}
  if {[info exists ::env(HOLD_DELAY_CELLS)]} {
    foreach pattern $::env(HOLD_DELAY_CELLS) {
      set cells [get_lib_cells -quiet $pattern]
      if {[llength $cells] == 0} {
        utl::error FLW 114 "HOLD_DELAY_CELLS: no cell matches $pattern"
      }
      lappend delay_cells {*}$cells
    }
  }
  if {[llength $delay_cells] == 0} {
    repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
      -repair_tns 100
    return
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  unset_dont_use $delay_cells
  repair_timing -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
    -repair_tns 100
  set_dont_use $dont_use_cells
}
