# Global route, congestion and repair on routed wire estimates
source flow/common.tcl
source flow/reports.tcl
source flow/backend.tcl

load_stage $result_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set top_layer $::env(ROUTE_TOP)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTE_ADJUSTMENT)

# First route
# Congestion is allowed here only so that the reports and the picture are
# written. Any overflow stops the stage below.
pin_access
utl::teeStringBegin
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion.rpt
set route_log [utl::teeStringEnd]
write_congestion groute_first $route_log

# Repair with routed wires
# The SDC is read again once the wires are known, because its port delays
# count from the register nearest the mean clock arrival.
estimate_parasitics -global_routing
read_constraints $::env(SDC)
report_stage_timing groute_before_repair
repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
# The top also limits fanout (see TOP_MAX_FANOUT in the flow settings). The
# fanout repair splits a net with BUFx2 cells that each drive up to the
# limit, which left 3,444 slew misses up to 423 ps (scan_en among them) in a
# first try, so a second pass repairs the slew of the nets it made.
if {[info exists ::env(MAX_FANOUT)]} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
  repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(SLEW_MARGIN_PCT)
}
repair_setup_hold
global_route -start_incremental
# At the top, a repair buffer placed over a partition has no row within the
# legaliser's default reach, so the top gives it a longer one.
if {[info exists ::env(MAX_DISPLACEMENT)]} {
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
} else {
  detailed_placement
}
utl::teeStringBegin
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $report_dir/congestion_repaired.rpt
set route_log [utl::teeStringEnd]
check_placement -verbose -report_file_name $report_dir/groute_violations.txt

# The incremental route reroutes only the repaired nets in one pass, which
# left one overflowing M3 edge in the partition once. A full route with
# congestion rounds then clears it.
if {[route_overflow $route_log] > 0} {
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/congestion_rerouted.rpt
  set route_log [utl::teeStringEnd]
}
estimate_parasitics -global_routing

# Checks
global_connect
check_supply_pins "global route"
check_unconstrained groute
write_congestion groute $route_log
set overflow [route_overflow $route_log]
if {$overflow > 0} {
  write_db $result_dir/5_1_groute_overflow.odb
  utl::error FLW 80 "global route ends with $overflow overflowing edges, see $report_dir/groute_layers.txt"
}

# Reports
report_cells groute
report_stage_timing groute
report_clock_tree groute [lmap clock [all_clocks] {get_full_name $clock}]

write_db $result_dir/5_1_groute.odb
