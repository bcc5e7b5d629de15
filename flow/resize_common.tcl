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
