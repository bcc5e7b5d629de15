# Slew and capacitance repair on the extracted wires, with incremental routing
source flow/common.tcl
source flow/reports.tcl
source flow/backend.tcl

load_stage $result_dir/5_eco.odb
set ::clock_tree_built 1

# The threshold swaps keep every wire, so the routed database's extraction
# still holds. The SDC and the SPEF are read twice, as in the swap stage.
read_constraints $::env(SDC)
read_parasitics $result_dir/eco/5_route
read_constraints $::env(SDC)
read_parasitics $result_dir/eco/5_route
set_dont_use $dont_use_cells

proc electrical_misses {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set channel [open $file]
  set count [regexp -all -line {\(VIOLATED\)} [read $channel]]
  close $channel
  return $count
}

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
repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -cap_margin $::env(ECO_SLEW_MARGIN_PCT)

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
# the same way when it was run again. On such an error every signal wire is
# destroyed and the whole level is routed again from its global-route
# guides, as in the route stage. In the session in which the router had
# stopped, that left 58 violations; the same reroute in a new session
# reached 0 (runs/clean_3.rst), so it has to move into a session of its own.
if {[llength $changed]} {
  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
    -output_drc $report_dir/resize_drc.rpt]
  if {[catch {detailed_route {*}$route_args} message]} {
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
    puts "resize: the incremental detailed route stopped ($message); $destroyed signal wires destroyed, routed again from the guides"
    detailed_route {*}$route_args
  }
  set violations [route_violations $report_dir/resize_drc.rpt]
} else {
  set violations 0
}
place_fillers

# Checks
check_supply_pins resize
if {![design_is_routed -verbose]} {
  utl::error FLW 91 "the design has unrouted nets after the resizing round"
}
if {$violations > 0} {
  utl::error FLW 92 "$violations router violations after the resizing round, see $report_dir/resize_drc.rpt"
}
write_db $result_dir/5_resize.odb

# Results with the new extraction
write_parasitics $result_dir/eco/5_resize
read_parasitics $result_dir/eco/5_resize
read_constraints $::env(SDC)
read_parasitics $result_dir/eco/5_resize
report_stage_timing resize_after_route

# Swaps on the new wires
# Rerouting around the new buffers moved hold at FF by up to 5.7 ps (6.7 to
# 1.0 ps in a partition build), so the swap targets are applied again. A
# swap keeps every wire, so the new extraction stays valid.
# Extraction reorders the wires of the database in memory, and a database
# written after it lost router patches (1,595 minimum-area misses on M4 and
# M5 in sign-off). So the swaps are only listed here, and flow/resize_swaps.tcl
# makes them on the database as it was routed.
source flow/swaps.tcl
repair_by_swaps min ff $::env(ECO_HOLD_TARGET_PS) $slower max $::env(ECO_GUARD_PS)
repair_by_swaps max ss $::env(ECO_SETUP_TARGET_PS) $faster min $::env(ECO_GUARD_PS)
write_report resize_swaps.txt [join $swaps \n]
report_stage_timing resize_after
set misses_after [electrical_misses $report_dir/resize_electrical_after.txt]
write_report resize_summary.txt [format \
  "%s resizing round: %d cells new or resized, %d threshold swaps after routing; slew, capacitance and fanout misses %d to %d; setup %.1f to %.1f ps, hold %.1f to %.1f ps with extracted parasitics" \
  $design [llength $changed] [llength $swaps] $misses_before $misses_after $setup_before [worst_slack -max] $hold_before [worst_slack -min]]
