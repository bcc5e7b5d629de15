# egs_part, scan shift at 100 MHz (ps, fF)

# Core clock
set shift_period 10000.0
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have only a typical view, so their own delays get 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only

# Scan enable
# Shift holds scan_en high, which also holds the SRAM enables low. The flow sets scan_en_free to leave it switching.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# The timing views for the top are written with skip_driving_cell set, because write_timing_model would count
# the driver into every arc.
if {!([info exists ::skip_driving_cell] && $::skip_driving_cell)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
# The top drives a data input over a channel, and the views limit the slew at every data input to
# input_slew_max (the flow's VIEW_INPUT_MAX_TRANSITION_PS, which the views stage checks against this figure).
# Most data inputs (574 of 593 in run clean-10) meet an HB delay cell at the pin, whose delay grows with that
# slew (in run clean-10 126.0 ps at 62.4 ps and 202.8 ps at 164.7 ps), so the flow's repair stages set
# input_slew_closure, and with it skip_driving_cell, to close the partition's setup side of every input budget
# at the limit, and its hold side at the BUFx2's sharp edge, where a fast edge is the worse case. The input
# delay is the spine's share up to the pin, its driver included, so the setup side adds no driver delay.
# Sign-off reads the BUFx2 on both edges above.
set input_slew_max 150
if {[info exists ::input_slew_closure] && $::input_slew_closure} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
  set_driving_cell -min -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_input_transition -max $input_slew_max [all_inputs -no_clocks]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every other port, half the period each way
set half_period [expr {$shift_period / 2}]
set inputs [get_ports {core_rst_n req_* lane_* csr_valid csr_write csr_addr* csr_wdata* scan_en pool_grant}]
set outputs [get_ports {csr_rdata* pool_valid}]
set_input_delay {*}$outside -max $half_period $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $half_period $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan ports
# A copy's scan_in and scan_out bits that begin or end a chain run straight to the slice's scan ports, whose own
# SDC gives the chip half the period, so at half the period the spine's side of them was 53 to 175 ps short in
# the routed top of run clean-8, while the partition kept more than 4400 ps of its half. The spine gets 6000 ps
# of them and the partition keeps 3970 ps.
set_input_delay {*}$outside -max [expr {$shift_period - 30 - 3970}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {$shift_period - 30 - 3970}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Read and pool outputs
# Each side gets half the period. Hold does not depend on the period, so these ports are held 40 ps after the
# partition's clock as in the func mode, where the spine's capture registers are clocked up to 37 ps after the
# partition's mean arrival.
set read_outputs [get_ports {rd_* pool_filled pool_data* pool_bag* pool_error}]
set_output_delay {*}$outside -max $half_period $read_outputs
set_output_delay {*}$outside -min -40 $read_outputs
