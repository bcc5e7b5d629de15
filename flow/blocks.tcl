# Helpers of a level that holds hardened blocks

# Each copy's clock: the arrival at its pin and the block's own latency from
# its timing view, against the mean arrival at this level's registers
proc report_block_clocks {stage master clock} {
  global report_dir
  lassign [::clock_arrival::measure $clock] name pins means
  utl::teeFileBegin $report_dir/${stage}_block_clocks.txt
  puts "$master copies on $clock, ps: pin arrival, latency inside (view), their sum, and this level's register mean"
  foreach corner {ss ff} {
    set inside [block_clock_latency $master $clock $corner]
    set mean [expr {1e12 * [dict get $means $corner]}]
    foreach inst [get_cells -filter "ref_name == $master"] {
      set pin [get_pins [get_full_name $inst]/$clock]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set arrival [expr {1e12 * [dict get $times $clock $corner]}]
      puts [format "%-4s %-10s %8.1f %8.1f %8.1f %8.1f" $corner [get_full_name $inst] $arrival $inside \
        [expr {$arrival + $inside}] $mean]
    }
  }
  utl::teeFileEnd
}

# The max_clock_tree_path of a block's clock pin in its view of one corner
proc block_clock_latency {master clock corner} {
  foreach folder [block_view_folders] {
    set file $folder/${master}_$corner.lib
    if {![file exists $file]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $text]
    if {$start >= 0 && [regexp -start $start {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> latency]} {
      return $latency
    }
  }
  utl::error FLW 74 "no view of $master at $corner gives the latency of $clock"
}
