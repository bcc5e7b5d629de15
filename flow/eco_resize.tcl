# Slew, capacitance and hold repair on the extracted wires, with incremental routing
source flow/common.tcl
source flow/reports.tcl
source flow/backend.tcl
source flow/resize_common.tcl

load_stage $result_dir/5_eco.odb
set ::clock_tree_built 1

# The threshold swaps keep every wire, so the routed database's extraction
# still holds. The SDC and the SPEF are read twice, as in the swap stage.
read_constraints $::env(SDC)
read_parasitics $result_dir/eco/5_route
read_constraints $::env(SDC)
read_parasitics $result_dir/eco/5_route
set_dont_use $dont_use_cells

report_stage_timing resize_before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set misses_before [electrical_misses $report_dir/resize_electrical_before.txt]

# Repair
# repair_design sees the extracted wires of every net it did not touch. A
# buffer's new nets carry no extraction until the router has run, so the
# margin stands in for their wires.
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set top_layer $::env(ROUTE_TOP)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
remove_fillers
global_route -start_incremental
size_up_slew_drivers $::env(ECO_SLEW_MARGIN_PCT)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)

# Hold cells
# A swap cannot slow a path whose cells are already of the slowest flavour.
# In run clean-8 the top's idx_data[89] kept +5.4 ps against the 8 ps target
# through two RVT buffers, and a trial on its views read -2.9 ps, so the hold
# misses left get delay cells here and are routed with the rest.
set delay_cells {}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  foreach pattern $::env(HOLD_DELAY_CELLS) {
    lappend delay_cells {*}[get_lib_cells $pattern]
  }
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_TARGET_PS) -setup_margin $::env(ECO_GUARD_PS) -repair_tns 100
if {[llength $delay_cells]} {
  set_dont_use $dont_use_cells
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  }
}
write_report resize_cells.txt [join $changed \n]

# Legalisation moves only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[info exists ::env(MAX_DISPLACEMENT)]} {
  detailed_placement -max_displacement $::env(MAX_DISPLACEMENT)
} else {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/resize_placement.txt

# Route
global_route -end_incremental
# In run clean-3 the top's incremental detailed route stopped in its third
# iteration with an internal error of the router (vector<bool>::_M_fill_insert),
# the same way when it was run again. A full reroute from the guides in the
# session in which the router had stopped left 58 violations; the same
# reroute in a new session reached 0 (runs/clean_3.rst). So the database is
# written with its guides before the router runs, and on such an error this
# session ends with a marker: flow/resize_reroute.tcl then routes the whole
# level again in a session of its own.
set reroute_marker $result_dir/eco/resize_reroute.txt
file delete -force $reroute_marker $result_dir/5_resize_groute.odb
set state [open $result_dir/eco/resize_state.tcl w]
puts $state [list set changed $changed]
puts $state [list set misses_before $misses_before]
puts $state [list set setup_before $setup_before]
puts $state [list set hold_before $hold_before]
close $state
if {[llength $changed]} {
  write_db $result_dir/5_resize_groute.odb
  if {[catch {detailed_route {*}[resize_route_args]} message]} {
    write_report resize_reroute.txt "the incremental detailed route stopped: $message"
    set channel [open $reroute_marker w]
    puts $channel $message
    close $channel
    puts "resize: the incremental detailed route stopped ($message); flow/resize_reroute.tcl routes the level again in a new session"
    exit 0
  }
  set violations [route_violations $report_dir/resize_drc.rpt]
} else {
  set violations 0
}
source flow/resize_tail.tcl
