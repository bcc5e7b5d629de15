# Top clock trees, rooted at the spine centre, and timing repair
source flow/common.tcl
source flow/clock.tcl
source flow/reports.tcl
source flow/backend.tcl
source flow/blocks.tcl

load_stage $result_dir/4_place.odb
read_constraints $::env(SDC)
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Tree
# core_clk enters at the south edge of the spine. The tree builder roots its
# H-tree at the middle of the sinks, which with the partitions' clock pins at
# their centre ends is the spine centre, and buffers the wire from the port
# up to it: that is the trunk. Building the trunk and root by hand did worse
# here, since the builder then leaves an already buffered net alone, and
# given a list of nets it leaves the gated branches unbalanced.
# The builder balances the spine's registers against the partitions' own
# latency, which it reads from their timing views.
clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
  -sink_clustering_enable -repair_clock_nets
write_report cts_trunk.txt [clock_trunk core_clk]

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement
report_clock_tree cts_tree {core_clk fab_clk}
report_block_clocks cts_tree egs_part core_clk
report_stage_timing cts_tree

# Port registers clocked late (sign-off bound 47.05 ps from the mean at SS;
# the wires after global route added 11 ps to the worst in run clean-11)
hasten_late_port_registers core_clk 30 30

# Repair at both corners
repair_timing -setup -hold -setup_margin $::env(SETUP_MARGIN_PS) -hold_margin $::env(HOLD_MARGIN_PS) \
  -repair_tns 100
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
report_clock_tree cts {core_clk fab_clk}
report_block_clocks cts egs_part core_clk
report_cts -out_file $report_dir/cts_tree.txt

write_db $result_dir/4_cts.odb
