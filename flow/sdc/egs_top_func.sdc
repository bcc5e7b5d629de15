# egs_top, functional mode (ps, fF)

# Clocks
set core_period 941.0
set fabric_period 2000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
# Functional operation holds scan_en low. The flow sets scan_en_free to leave it switching, so that the shift
# paths are timed and get hold repair too.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With scan_en switching, its setup paths at the core period are no real paths: scan_en is 0 throughout
  # functional operation and changes only at the 10 ns shift clock, where the shift mode times it. The flow
  # keeps their hold check and cuts only setup, so that repair does not size the scan_en tree for 941 ps.
  set_false_path -setup -from [get_ports scan_en]
}

# Drivers and loads
# Every input is driven by a BUFx2, as the specification sets. The wire to a port's partner is taken as the span of
# the port's group along the die edge, because the chip may order the partner's pins differently, plus the 10 um
# channel where the partner is across one, at the top's largest fitted wire capacitance (M6, 0.218 fF/um). The index
# streams' unit sits next to the slice and the output stream's consumer across a channel. The specification places
# no other partner, so we take every other group across a channel. An output also drives one BUFx2 input (0.51 fF)
# and keeps at least the specification's 5 fF, which is what the AHB outputs and scan_out get. The spans are those
# of the pins in the routed top of run clean-8. wr_ready and the AHB outputs sit among their bus's inputs and take
# the bus's span, and scan_out takes the longer of its two runs, the 17 pins on the south edge.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set port_wire_cap 0.218
set port_channel 10.0
set port_buffer_pin 0.51
set_load [expr {7.2 * $port_wire_cap}] [get_ports {idx_valid* idx_data*}]
set_load [expr {(14.7 + $port_channel) * $port_wire_cap}] [get_ports {wr_valid wr_bank* wr_row* wr_data*}]
set_load [expr {(4.7 + $port_channel) * $port_wire_cap}] [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_load [expr {(1.8 + $port_channel) * $port_wire_cap}] [get_ports {core_rst_n fab_rst_n scan_en scan_in*}]
set_load [expr {(43.1 + $port_channel) * $port_wire_cap + $port_buffer_pin}] [get_ports out_*]
set_load [expr {max(5.0, (14.7 + $port_channel) * $port_wire_cap + $port_buffer_pin)}] [get_ports wr_ready]
set_load [expr {max(5.0, (4.7 + $port_channel) * $port_wire_cap + $port_buffer_pin)}] [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_load [expr {max(5.0, (1.8 + $port_channel) * $port_wire_cap + $port_buffer_pin)}] [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fab_clk]

# Index streams
set index_inputs [get_ports {idx_valid* idx_data*}]
set_input_delay {*}$core_outside -max 376 $index_inputs
set_input_delay {*}$core_outside -min 0 $index_inputs

# Write stream
set write_inputs [get_ports {wr_valid wr_bank* wr_row* wr_data*}]
set_input_delay {*}$core_outside -max 423 $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set_output_delay {*}$core_outside -max 470 [get_ports wr_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wr_ready]

# Output stream
set_output_delay {*}$core_outside -max 470 [get_ports out_*]
set_output_delay {*}$core_outside -min 0 [get_ports out_*]

# Resets
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max [expr {$fabric_period / 2}] [get_ports fab_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fab_rst_n]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports, chain 26 on fab_clk
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {$fabric_period / 2}] [get_ports {scan_in[26]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[26]}]
set_output_delay {*}$fabric_outside -max [expr {$fabric_period / 2}] [get_ports {scan_out[26]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[26]}]
# Each scan_in bit reaches only the SI pin of its chain's first flop, in the spine or inside a partition, and SI is
# selected only while scan_en is 1, at the 10 ns shift clock, where the shift mode times these paths. We cut their
# setup check at the core period and keep hold. The cut stands with scan_en held at 0 too, because the partition's
# timing view checks its scan_in pins whatever scan_en is.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Crossings between core_clk and fab_clk
# The clocks are asynchronous. Every path between them ends in a two-flop synchronizer, or in held AHB data that
# is read only once the request or acknowledge has passed such a synchronizer, two or more edges of the reading
# clock after the data changed. We bound each path to one core period, without clock latency, so the data has
# settled well before it is read.
set crossing_bound $core_period
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fab_clk]
# Unrelated edges give a hold check no meaning on these paths, so we drop it and keep the bound above.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
