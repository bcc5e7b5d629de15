# Flat timing of the slice across both levels, by stream and bank pair

source scripts/flat_setup.tcl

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
      if {$corner ni $corners} {
        lappend cells n/a
        continue
      }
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
set far_row [lmap check $checks {expr {[lindex $check 2] in $corners ? [shown [worst [dict get $far [lindex $check 0]/[lindex $check 2]]]] : "n/a"}}]
puts [format "%-11s  %-20s %-20s %-20s %-20s" "far pair" {*}$far_row]

# Segments across the partition edge
# E2 and E7 sit in the spine, E3 and E6 in the bank's copy and E8 in the
# stream's copy. A segment without a timed path has already failed above.
set crossings {into {E2-E3 E7-E8} out {E6-E7}}
set edge_checks {}
set edge_columns {}
foreach direction {into out} {
  foreach check $checks {
    lappend edge_checks [list $direction {*}$check]
    lappend edge_columns "$direction [lindex $check 0] [lindex $check 2]"
  }
}
set edge_format "%-6s %-4s %-3s  %-14s %-14s %-14s %-14s %-12s %-12s %-12s %-12s"
puts "stream and bank pairs across the partition edge: into at E2-E3 and E7-E8, out at E6-E7, far pair rows marked far"
puts [format $edge_format stream bank "" {*}$edge_columns]
set far_edge [dict create]
foreach stream {0 1 2 3} {
  foreach bank {0 1 2 3} {
    set cells {}
    foreach check $edge_checks {
      lassign $check direction label delay corner
      if {$corner ni $corners} {
        lappend cells n/a
        continue
      }
      set slack ""
      set where ""
      foreach {stage from to} [pair_stages $stream $bank] {
        if {$stage ni [dict get $crossings $direction]} {
          continue
        }
        set value [group_slack $from $to $delay $corner]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
          set slack $value
          set where $stage
        }
      }
      if {$slack eq ""} {
        lappend cells -
        continue
      }
      lappend cells [expr {$direction eq "into" ? [format "%.1f %s" $slack $where] : [format "%.1f" $slack]}]
      if {$bank >= 2 && (![dict exists $far_edge $check] || $slack < [lindex [dict get $far_edge $check] 0])} {
        dict set far_edge $check [list $slack $where]
      }
      if {$slack < 0} {
        lappend failures [format "stream %d bank %d %s the partition %s %s %.1f ps at %s" \
          $stream $bank [expr {$direction eq "into" ? "into" : "out of"}] $label $corner $slack $where]
      }
    }
    puts [format $edge_format $stream $bank [expr {$bank >= 2 ? "far" : ""}] {*}$cells]
  }
}
set far_cells {}
foreach check $edge_checks {
  if {[lindex $check 3] ni $corners} {
    lappend far_cells n/a
    continue
  }
  if {![dict exists $far_edge $check]} {
    lappend far_cells -
    continue
  }
  lassign [dict get $far_edge $check] slack where
  lappend far_cells [expr {[lindex $check 0] eq "into" ? [format "%.1f %s" $slack $where] : [format "%.1f" $slack]}]
}
puts [format "%-15s  %-14s %-14s %-14s %-14s %-12s %-12s %-12s %-12s" "far pair" {*}$far_cells]

# The whole slice
foreach check $checks {
  lassign $check label delay corner
  if {$corner ni $corners} {
    continue
  }
  set ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1]
  set slack [worst [lmap end $ends {sta::time_sta_ui [$end slack]}]]
  puts [format "whole slice %s %s: %s ps" $label $corner [shown $slack]]
  if {$slack ne "" && $slack < 0} {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 5
    lappend failures [format "whole slice %s %s %.1f ps" $label $corner $slack]
  }
}

# Slew and capacitance across the levels
# Each level checks slew only up to its own edge: the partition drives its
# inputs with the SDC's driving cell, and the top's view of a partition pin
# had no slew limit before run clean-4. The flat netlist, with both levels'
# extraction joined, reads every net that crosses the edge whole. Run
# clean-4 read 233 violators here, 230 of them partition input cells.
foreach corner $corners {
  set file $::env(FLAT_WORK)/electrical_${mode}_$corner.txt
  if {[catch {
    report_check_types -max_slew -max_capacitance -corner $corner -digits 1 > $file.worst
    report_check_types -max_slew -max_capacitance -violators -corner $corner -digits 1 > $file
  } message]} {
    lappend failures "slew and capacitance $corner: the report stopped ($message)"
    continue
  }
  set channel [open $file.worst]
  set worst [read $channel]
  close $channel
  if {![regexp -line {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)} $worst -> pin limit value slack]} {
    lappend failures "slew and capacitance $corner: no worst pin in $file.worst"
    continue
  }
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  puts [format "slew and capacitance %s: %d violators; worst slew %s %s ps (limit %s)" $corner $count $pin $value $limit]
  if {$count > 0} {
    lappend failures "slew and capacitance $corner: $count violators, see $file"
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
