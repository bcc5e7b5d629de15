# Partition clock tree, with the SRAMs on the register tree, and timing repair
source flow/common.tcl
source flow/clock.tcl
source flow/reports.tcl
source flow/backend.tcl
source flow/scan_leaf.tcl

load_stage $result_dir/4_place.odb
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

set stand_ins [place_stand_in_sinks [[ord::get_db_block] findNet core_clk] DFFHQNx1_ASAP7_75t_$primary_tag]
set tree_options {}
if {!$::env(PART_CLOCK_DUMMY_LOADS)} {
  lappend tree_options -dont_use_dummy_load
}
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
  -sink_clustering_enable -repair_clock_nets {*}$tree_options
replace_stand_in_sinks $stand_ins [lindex $::env(CLOCK_BUFFERS) 1]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
raise_late_sram_clocks core_clk
balance_gated_branches core_clk BUFx2_ASAP7_75t_$primary_tag
split_long_clock_wires $::env(CLOCK_PIN_SLEW_PS) [lindex $::env(CLOCK_BUFFERS) 0]
read_constraints $::env(SDC)
# Sign-off allows 47 ps. Routing moved u_bank.rd_row[164] 7 ps further from
# the mean than the tree stage read it (runs 8 and 9), so the tree aims at 30.
delay_early_port_registers core_clk 30 BUFx2_ASAP7_75t_$primary_tag
read_constraints $::env(SDC)
report_clock_tree cts_tree core_clk
check_insertion core_clk $::env(PART_INSERTION_TARGET_PS)
report_stage_timing cts_tree

# Scan chains by clock leaf, so that few scan links cross leaves and need
# hold buffers (flow/scan_leaf.tcl)
foreach {clock bits} $::env(SCAN_CHAINS) {
  restitch_scan_chains_by_leaf $clock $bits
}
estimate_parasitics -placement

# Repair at both corners
repair_setup_hold
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_violations.txt
estimate_parasitics -placement

# Checks
global_connect
check_supply_pins "clock tree"
check_unconstrained cts

# Reports
report_cells cts
report_stage_timing cts
report_clock_tree cts core_clk
report_cts -out_file $report_dir/cts_tree.txt

write_db $result_dir/4_cts.odb
