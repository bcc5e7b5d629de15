# Flat timing of the slice across both levels, by stream and bank pair

foreach name {TOP_NETLIST PART_NETLIST MODE FLOW_HOME VT_FLAVOURS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  setting $name is not given"
    exit 1
  }
}
set mode $::env(MODE)
set sdc flow/sdc/egs_top_$mode.sdc
set spef_top [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set spef_part [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : ""}]
set files [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $sdc]
if {$spef_top ne "" || $spef_part ne ""} {
  foreach corner {ss ff} {
    lappend files ${spef_top}_$corner.spef ${spef_part}_$corner.spef
  }
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL  $file does not exist"
    exit 1
  }
}

source flow/kit.tcl
suppress_msg 1212 1140

# Libraries, netlists and parasitics, setup and hold at SS and FF
set corners {ss ff}
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [cell_libs [string toupper $corner]] $sram_libs] {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design egs_top]} {
  puts "FAIL  the top does not link with the partition's netlist"
  exit 1
}
set copies {u_part0 u_part1 u_part2 u_part3}
set parasitic_miss ""
if {$spef_top ne ""} {
  # This OpenSTA keeps only the last read_spef of a corner (with the top's
  # file and one 'read_spef -path' a copy, only the last copy had wires), so
  # the top's and the copies' parasitics are merged into one file a corner.
  if {![info exists ::env(FLAT_WORK)]} {
    puts "FAIL  setting FLAT_WORK is not given"
    exit 1
  }
  file mkdir $::env(FLAT_WORK)
  foreach corner $corners {
    set merged $::env(FLAT_WORK)/flat_$corner.spef
    if {[catch {exec python3 scripts/spef_copy.py --top ${spef_top}_$corner.spef --part ${spef_part}_$corner.spef \
                  --copies {*}$copies --out $merged} message]} {
      puts "FAIL  merging the parasitics at $corner: $message"
      exit 1
    }
    puts $message
    read_spef -corner $corner $merged
  }
  # Every driver must have its whole net's wires, but tie cells and the
  # copies' unloaded outputs, which drive no wire.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL  no parasitic annotation report: $annotation"
    exit 1
  }
  set channel [open $::env(FLAT_WORK)/unannotated.txt w]
  puts $channel $annotation
  close $channel
  set unexplained {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *annotated* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        lappend unexplained "$name (not found)"
        continue
      }
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      continue
    }
    lappend unexplained $name
  }
  # A miss here fails the run, but the timing below is still reported.
  if {$partial > 0 || [llength $unexplained]} {
    set parasitic_miss [format "parasitics missing: %d drivers partly annotated, %d loaded drivers without wires (%s)" \
      $partial [llength $unexplained] [join [lrange $unexplained 0 9] {, }]]
    puts "FAIL  $parasitic_miss"
  } else {
    puts "parasitics: $unannotated drivers without wires, all tie cells or unloaded, $partial partly annotated"
  }
  set parasitics "extracted parasitics of both levels"
} else {
  set parasitics "no parasitics, so wire delay is left out"
}

# The top's constraints of the mode, with propagated clocks once a tree is built
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]

# Port reference
# The top's SDC counts every port delay from the clock pin of one register of
# the top's own, the one whose latency is nearest the mean latency of all the
# top's own registers at both corners (at_mean_arrival). In the top's sessions
# a partition copy is a view and has no registers. Here the copies' registers
# would join that mean and move the reference into a copy, so they are hidden
# from the register list while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  global copies
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $copies} {
      lappend found $object
    }
  }
  return $found
}
set sdc_failed [catch {read_sdc $sdc} message]
set means {}
if {!$sdc_failed && $::clock_tree_built} {
  foreach clock {core_clk fab_clk} {
    dict set means $clock [lmap corner $corners {format %.1f [mean_clock_arrival $clock $corner]}]
  }
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_failed} {
  puts "FAIL  reading $sdc: $message"
  exit 1
}
dict for {clock values} $means {
  set references [array names ::clock_arrival::chosen $clock,*]
  if {[llength $references] != 1} {
    puts "FAIL  $clock has [llength $references] port references"
    exit 1
  }
  set reference [lindex [split [lindex $references 0] ,] 1]
  if {[lindex [split $reference /] 0] in $copies} {
    puts "FAIL  the $clock port reference $reference is inside a partition copy"
    exit 1
  }
  puts "port reference $clock: $reference, mean of the top's registers [join $values " and "] ps at [join $corners " and "]"
}

# The partition's constraints are not read here, so its derate on the
# typical-only SRAM views is repeated.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Pipeline registers by stage: E0 to E2 and E7 in the spine, E3 to E6 in the
# bank's partition, E8 in the stream's partition. Flattened vector bits give
# the stream or bank (e0_index 32 bits a stream, e1_row and e2_row 10 bits a
# bank, the sideband lines 4 streams a stage and 22 info bits a stream).
proc bit_of {name} {
  regexp {\\?\[(\d+)\\?\]} $name -> bit
  return $bit
}

set groups [dict create]
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set key ""
  if {[regexp {^u_ingress\.e0_valid} $name]} {
    set key [list e0 [bit_of $name]]
  } elseif {[regexp {^u_ingress\.e0_index} $name]} {
    set key [list e0 [expr {[bit_of $name] / 32}]]
  } elseif {[regexp {^u_ingress\.e([12])_(valid|write)} $name -> stage]} {
    set key [list e$stage [bit_of $name]]
  } elseif {[regexp {^u_ingress\.e([12])_row} $name -> stage]} {
    set key [list e$stage [expr {[bit_of $name] / 10}]]
  } elseif {[regexp {^u_sideband\.(valid|drop)_line} $name]} {
    set key [list side [expr {[bit_of $name] % 4}]]
  } elseif {[regexp {^u_sideband\.info_line} $name]} {
    set key [list side [expr {[bit_of $name] % 88 / 22}]]
  } elseif {[regexp {^u_crossbar\.g_lane\\?\[(\d)\\?\]\.} $name -> stream]} {
    set key [list e7 $stream]
  } elseif {[regexp {^u_part(\d)/u_bank\.(valid|write|row)_e3} $name -> bank]} {
    set key [list e3 $bank]
  } elseif {[regexp {^u_part(\d)/u_bank\.(g_group.*u_macro|lookup_e4|group_e4)} $name -> bank]} {
    set key [list e4 $bank]
  } elseif {[regexp {^u_part(\d)/u_bank\.(word_e5|lookup_e5)} $name -> bank]} {
    set key [list e5 $bank]
  } elseif {[regexp {^u_part(\d)/u_bank\.(rd_row|rd_uncorrectable)} $name -> bank]} {
    set key [list e6 $bank]
  } elseif {[regexp {^u_part(\d)/u_lane\.(valid|row|mult|last|tag|error)_e8} $name -> stream]} {
    set key [list e8 $stream]
  }
  if {$key ne ""} {
    dict lappend groups $key $cell
  }
}
foreach stage {e0 e1 e2 e3 e4 e5 e6 e7 e8 side} {
  foreach index {0 1 2 3} {
    if {![dict exists $groups [list $stage $index]]} {
      puts "FAIL  no $stage registers for stream or bank $index"
      exit 1
    }
  }
}

# Worst slack of the paths between two groups, in ps, or "" where none is timed
set memo [dict create]
proc group_slack {from to delay corner} {
  global groups memo
  set key [list $from $to $delay $corner]
  if {![dict exists $memo $key]} {
    set from_cells {}
    foreach group $from {
      lappend from_cells {*}[dict get $groups $group]
    }
    set to_cells {}
    foreach group $to {
      lappend to_cells {*}[dict get $groups $group]
    }
    set ends [find_timing_paths -from $from_cells -to $to_cells -path_delay $delay -corner $corner \
      -group_path_count 1 -endpoint_path_count 1]
    set slack ""
    foreach end $ends {
      set value [sta::time_sta_ui [$end slack]]
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
    dict set memo $key $slack
  }
  return [dict get $memo $key]
}

proc worst {values} {
  set found ""
  foreach value $values {
    if {$value ne "" && ($found eq "" || $value < $found)} {
      set found $value
    }
  }
  return $found
}

proc shown {value} {
  return [expr {$value eq "" ? "-" : [format "%.1f" $value]}]
}

# The stages of a stream's lookup to a bank, index capture to lane input
proc pair_stages {stream bank} {
  return [list \
    E0-E1 [list "e0 $stream"] [list "e1 $bank"] \
    E1-E2 [list "e1 $bank"] [list "e2 $bank"] \
    E2-E3 [list "e2 $bank"] [list "e3 $bank"] \
    E3-E4 [list "e3 $bank"] [list "e4 $bank"] \
    E4-E5 [list "e4 $bank"] [list "e5 $bank"] \
    E5-E6 [list "e5 $bank"] [list "e6 $bank"] \
    E6-E7 [list "e6 $bank"] [list "e7 $stream"] \
    sideband [list "e0 $stream" "side $stream"] [list "side $stream" "e7 $stream"] \
    E7-E8 [list "e7 $stream"] [list "e8 $stream"]]
}

# Each pair's worst slack and the stage that gives it
set checks {{setup max ss} {setup max ff} {hold min ss} {hold min ff}}
set failures {}
if {$parasitic_miss ne ""} {
  lappend failures $parasitic_miss
}
set far [dict create]
puts "Flat timing, $mode mode: [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}], $parasitics"
puts [format "%-6s %-4s  %-20s %-20s %-20s %-20s" stream bank "setup ss (ps)" "setup ff (ps)" "hold ss (ps)" "hold ff (ps)"]
foreach stream {0 1 2 3} {
  foreach bank {0 1 2 3} {
    set cells {}
    foreach check $checks {
      lassign $check label delay corner
      set slack ""
      set where ""
      foreach {stage from to} [pair_stages $stream $bank] {
        set value [group_slack $from $to $delay $corner]
        if {$value eq ""} {
          lappend failures [format "stream %d bank %d %s %s: no path timed at %s" $stream $bank $label $corner $stage]
        } elseif {$slack eq "" || $value < $slack} {
          set slack $value
          set where $stage
        }
      }
      lappend cells [expr {$slack eq "" ? "-" : [format "%.1f %s" $slack $where]}]
      # The far pair is the north pair of partitions, which holds banks 2 and 3
      if {$bank >= 2} {
        dict lappend far $label/$corner $slack
      }
      if {$slack ne "" && $slack < 0} {
        lappend failures [format "stream %d bank %d %s %s %.1f ps at %s" $stream $bank $label $corner $slack $where]
      }
    }
    puts [format "%-6s %-4s  %-20s %-20s %-20s %-20s" $stream $bank {*}$cells]
  }
}
set far_row [lmap check $checks {shown [worst [dict get $far [lindex $check 0]/[lindex $check 2]]]}]
puts [format "%-11s  %-20s %-20s %-20s %-20s" "far pair" {*}$far_row]

# The whole slice
foreach check $checks {
  lassign $check label delay corner
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set slack [worst [lmap end $ends {sta::time_sta_ui [$end slack]}]]
  puts [format "whole slice %s %s: %s ps" $label $corner [shown $slack]]
  if {$slack ne "" && $slack < 0} {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 5
    lappend failures [format "whole slice %s %s %.1f ps" $label $corner $slack]
  }
}

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "flat timing $mode: [llength $failures] misses"
  exit 1
}
puts "flat timing $mode: no negative slack"
