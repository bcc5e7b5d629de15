# Last timing fixes on the routed database, by threshold swaps
source flow/common.tcl
source flow/reports.tcl
source flow/backend.tcl

load_stage $result_dir/5_route.odb
set ::clock_tree_built 1

# The port delays count from the register nearest the mean clock arrival,
# which needs the extracted wires, and a load set after the SPEF is timed
# wrongly until the SPEF is read again. So both are read twice.
read_constraints $::env(SDC)
read_parasitics $result_dir/eco/5_route
read_constraints $::env(SDC)
read_parasitics $result_dir/eco/5_route
report_stage_timing eco_before
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# Swaps
# The kit's three flavours of a cell share one layout and differ only in
# their threshold implant, so a swap leaves every wire and the extracted
# parasitics as they are and needs no routing. Repair that adds or moves
# cells reopened the router over the whole block (26 minutes at 4 threads)
# and, timed without wires on the changed nets, lost 60 ps of setup. A hold
# miss takes the next slower flavour on its path's cells that have setup
# slack to spare, a setup miss the next faster one on cells with hold slack.
source flow/swaps.tcl
set guard_ps $::env(ECO_GUARD_PS)

# Both aim above zero. The sign-off extraction read the partition's setup
# 0.9 ps worse than the flow's own (run part-8), and the slice's hold may
# read worse flat than with the views.
repair_by_swaps min ff $::env(ECO_HOLD_TARGET_PS) $slower max $guard_ps
repair_by_swaps max ss $::env(ECO_SETUP_TARGET_PS) $faster min $guard_ps

# Results
# The parasitics are read again, so that every delay is computed afresh
# after the swaps instead of updated one cell at a time.
write_report eco_swaps.txt [join $swaps \n]
read_parasitics $result_dir/eco/5_route
report_stage_timing eco_after
write_report eco_summary.txt [format "%s ECO: %d threshold swaps; setup %.1f to %.1f ps, hold %.1f to %.1f ps with extracted parasitics" \
  $design [llength $swaps] $setup_before [current_worst max] $hold_before [current_worst min]]

write_db $result_dir/5_eco.odb
