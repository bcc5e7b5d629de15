# Resizing round, second session: the whole level routed again from the
# guides, only where the incremental route of flow/eco_resize.tcl stopped
# with a router error and left its marker. The database is the one that
# session wrote after global_route -end_incremental, before the router ran.
source flow/common.tcl
source flow/reports.tcl
source flow/backend.tcl
source flow/resize_common.tcl

set reroute_marker $result_dir/eco/resize_reroute.txt
if {![file exists $reroute_marker]} {
  puts "resize: the incremental route completed in the first session; nothing to route again"
  exit 0
}
set channel [open $reroute_marker]
puts "resize: routing again after the router's error: [string trim [read $channel]]"
close $channel

load_stage $result_dir/5_resize_groute.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
source $result_dir/eco/resize_state.tcl

set top_layer $::env(ROUTE_TOP)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "resize: $destroyed signal wires destroyed, the level is routed again from its guides"
detailed_route {*}[resize_route_args]
set violations [route_violations $report_dir/resize_drc.rpt]
source flow/resize_tail.tcl
