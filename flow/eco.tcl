# Last timing fixes on the routed database, timed with its extracted parasitics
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

# Repair
# No repair runs here yet. On this routed database repair_timing stops with
# RSZ-0074 once global routing is reopened, and crashes in its setup repair
# with threshold swaps alone, so the stage records the extracted slack and
# passes the database on unchanged.
write_report eco_summary.txt [format "%s ECO: no change; setup %.1f ps, hold %.1f ps with extracted parasitics" \
  $design [worst_slack -max] [worst_slack -min]]

write_db $result_dir/5_eco.odb
