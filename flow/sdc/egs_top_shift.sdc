# egs_top, scan shift at 100 MHz (ps, fF)

# Clocks
set shift_period 10000.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
# Shift holds scan_en high, which also holds the SRAM enables low. The flow sets scan_en_free to leave it switching.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis 1 [get_ports scan_en]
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
set half_period [expr {$shift_period / 2}]

# Core ports
set core_inputs [get_ports {idx_* wr_valid wr_bank* wr_row* wr_data* core_rst_n scan_en}]
set core_outputs [get_ports {wr_ready out_*}]
for {set chain 0} {$chain < 26} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $half_period $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $half_period $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Fabric ports, scan chain 26 included
set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready fab_rst_n scan_in[26]}]
set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[26]}]
set_input_delay {*}$fabric_outside -max $half_period $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max $half_period $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# Crossings between core_clk and fab_clk
# Chains never mix clocks, but the functional crossings stay in the netlist. They keep the functional bound of
# one core period, measured without clock latency.
set crossing_bound 941.0
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks core_clk] -to [get_clocks fab_clk]
# The two shift clocks have no fixed phase, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
