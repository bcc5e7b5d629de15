# egs_part, functional mode (ps, fF)

# Core clock
set core_period 941.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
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

# Registered ports
# Every port but the shown set and pool_grant meets a register just inside the partition, so each side gets
# half the period. The farthest group, req_ at the far end of the edge, is about 200 um of repeated wire from
# the E2 relay at the spine centre. Every copy has its centre end at the spine centre, so the distance is the
# same in all four placements.
set half_period [expr {$core_period / 2}]
set registered_inputs [get_ports {core_rst_n req_valid req_write req_row* lane_row* lane_mult* lane_last lane_tag* lane_error \
  csr_valid csr_write csr_wdata* scan_en scan_in*}]
set registered_outputs [get_ports {csr_rdata*}]
set_input_delay {*}$outside -max $half_period $registered_inputs
set_input_delay {*}$outside -min 0 $registered_inputs
set_output_delay {*}$outside -max $half_period $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# Registered ports whose spine side needs more
# In the routed top of run clean-6 the write data reached the north copies' req_wdata pins up to 50 ps after
# the spine's half period, and csr_addr reached u_part3 0.3 ps after it, while the partition kept at least
# 119 and 39 ps of its half, so the partition keeps 355 ps of req_wdata and 425 ps of csr_addr. A scan_out
# pin is 75 to 164 ps further from the next chain segment's SI pin than the spine's half period allows in the
# func mode, with at least 195 ps spare inside the partition, so the partition keeps 260 ps of it.
set_input_delay {*}$outside -max [expr {$core_period - 30 - 355}] [get_ports req_wdata*]
set_input_delay {*}$outside -min 0 [get_ports req_wdata*]
set_input_delay {*}$outside -max [expr {$core_period - 30 - 425}] [get_ports csr_addr*]
set_input_delay {*}$outside -min 0 [get_ports csr_addr*]
set_output_delay {*}$outside -max [expr {$core_period - 30 - 260}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Lane valid
# lane_valid is registered like the rest of the lane group, but it also enables the lane input gate, whose clock
# arrives about 160 ps before the mean, so the gate's setup leaves the partition little of a half period. In the
# routed top of run clean-8 lane_valid reached every copy's pin at most 214 ps after the copy's reference, so the
# spine gets 400 ps and the partition keeps 511 ps.
set_input_delay {*}$outside -max 400 [get_ports lane_valid]
set_input_delay {*}$outside -min 0 [get_ports lane_valid]

# Hold at the read and pool outputs
# The spine's capture registers for rd_, pool_filled and the shown set are clocked up to 37 ps after the
# partition's mean arrival (the north copies in run clean-6), so a -min of 0 left the spine's side of hold
# negative and relied on the partition's clock to output. The partition kept at least 59 ps of hold at FF on
# these ports, so it now holds them 40 ps after its clock.
set read_outputs [get_ports {rd_* pool_filled}]
set_output_delay {*}$outside -max $half_period $read_outputs
set_output_delay {*}$outside -min -40 $read_outputs

# Pool outputs
# The shown set leaves the set registers through the set-select mux, with no port register, and the select fans
# out to 768 muxes. The spine needs about 420 ps for the south pair: the first mux level, up to 240 um of repeated
# wire across the centre, the second level and the capture register beside the north pair. At 350 ps for the
# partition, repair drove 312 of the 768 pool_data ports of run clean-8 with a BUFx24 and 374 more with a BUFx5 to
# BUFx10 (about 200 um2), while the routed top kept at least 201 ps of the spine's 561 ps on these bits in every
# copy. So the partition keeps 410 ps after its clock and the spine 501 ps.
set pool_outputs [get_ports {pool_data* pool_bag* pool_error}]
set_output_delay {*}$outside -max [expr {$core_period - 30 - 410}] $pool_outputs
set_output_delay {*}$outside -min -40 $pool_outputs

# Pool valid
# pool_valid comes from the set-full registers through two gates, but in the spine it steers the capture of all
# 768 data bits. In the routed top of run clean-6 it took up to 579 ps from u_part1's pin to the capture register,
# and the spine missed its 561 ps in every copy, by up to 66 ps, while the partition kept at least 87 ps of its
# 350 ps. The partition therefore keeps 275 ps and the spine 636 ps.
set_output_delay {*}$outside -max [expr {$core_period - 30 - 275}] [get_ports pool_valid]
set_output_delay {*}$outside -min 0 [get_ports pool_valid]

# Pool grant
# pool_grant leaves the grant register beside the north pair's pool ports and reaches a south pin after about
# 60 ps of clock to output and up to 280 um of repeated wire. The routed top of run clean-6 delivered it with at
# least 77 ps to spare in every copy, so the spine gets 350 ps. The partition keeps 561 ps to clear the full flag
# and steer the E10 set select across its 768-bit fanout, and kept at least 16 ps of them in every copy.
set_input_delay {*}$outside -max 350 [get_ports pool_grant]
set_input_delay {*}$outside -min 0 [get_ports pool_grant]
