# Shared tail of the resizing round: fill, checks, the routed database, its
# extraction and the list of threshold swaps on the new wires. Sourced by
# flow/eco_resize.tcl after its incremental route, or by flow/resize_reroute.tcl
# after a full reroute, with changed, violations, misses_before, setup_before
# and hold_before set.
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
repair_electrical_by_swaps $::env(ECO_GUARD_PS)
write_report resize_swaps.txt [join $swaps \n]
read_parasitics $result_dir/eco/5_resize
report_stage_timing resize_after
set misses_after [electrical_misses $report_dir/resize_electrical_after.txt]
write_report resize_summary.txt [format \
  "%s resizing round: %d cells new or resized, %d threshold swaps after routing; slew, capacitance and fanout misses %d to %d; setup %.1f to %.1f ps, hold %.1f to %.1f ps with extracted parasitics" \
  $design [llength $changed] [llength $swaps] $misses_before $misses_after $setup_before [current_worst max] $hold_before [current_worst min]]
