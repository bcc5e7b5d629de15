# Flow settings by stage, for both levels
#
# Each stage hashes only the settings it reads (the *_SETTINGS lists in the
# Makefile), so a setting of one level never restarts the other.

# Threshold flavours
# The first gives flops, ties and clock buffers. ABC maps to
# SYNTH_VT_FLAVOURS only, so SLVT enters through repair alone.
export VT_FLAVOURS ?= LVT RVT SLVT
export SYNTH_VT_FLAVOURS ?= LVT RVT

# Synthesis
export SYNTH_PERIOD_PS ?= 941

# Partition outline
# Synthesised cell area plus a margin for scan, clock tree and repair, at
# the specification's utilisation, height over width
export PART_UTILISATION ?= 0.56
export PART_CELL_MARGIN ?= 1.20
export PART_ASPECT ?= 1.45
# One row pair more than the utilisation gives, which the frozen outline
# (143.856 x 208.440 um) still holds, for the spare cells
export PART_EXTRA_ROW_PAIRS ?= 1

# Global placement
# The spine holds about 4,000 um2 of cells in about 34,000 um2, so at the
# partition's density the top's logic packed into two blocks at the inner
# corners of the partitions, where their pins are densest, and the first
# global route of run top-3 kept 29 overflowing edges there after 50 rounds.
export PART_PLACE_DENSITY ?= 0.60
export TOP_PLACE_DENSITY ?= 0.30

# Partition views the top reads
# _budget: each port held to the partition SDC's budget where that is later
# than the partition's own timing, so that the spine keeps its side of every
# budget in all four copies and not only what the partition leaves unused
export TOP_BLOCK_VIEW_KIND ?= _budget

# Output port buffers moved next to their ports after global placement (see
# flow/port_buffers.tcl). In run clean-4b the partition's output buffers sat
# up to 118 um inside the block (182 of 1,080 over 50 um), and flat timing read
# slews over the limit on the top's side of those nets that neither level's
# timing saw. The top's own ports get the same treatment, so that the chip
# sees at each port the buffer sized for the load that the top's SDC derives;
# in run clean-6 the top's output buffers sat up to 159 um inside the die.
export PART_PORT_BUFFERS_AT_PORTS ?= 1
export TOP_PORT_BUFFERS_AT_PORTS ?= 1

# Output load that the partition's repair stages size for, in fF. The
# specification loads each port with 5 fF and the partition's sign-off times
# it so, but the top's wire and pins on a partition output measured 13 fF at
# the median, 26 fF at the 90th percentile and 52 fF at most (run clean-4b,
# SS extraction). With the output buffer next to the port, its size no longer
# follows the partition's inner wire, and at 5 fF repair leaves it a BUFx2,
# which the top's load slows by up to 120 ps. The repair stages size for this
# load instead; the final reports, the views and sign-off keep 5 fF.
export PART_REPAIR_OUTPUT_LOAD_FF ?= 25
# The top holds the slew at every partition data input to the views' limit
# (VIEW_INPUT_MAX_TRANSITION_PS), and most inputs meet an HB delay cell at the
# pin, whose delay grows with that slew: run top-9 read req_write of u_part3
# 4.3 ps short on the partition's side at 104.5 ps, a side that the partition
# had closed at the BUFx2's sharp edge. With this set, the repair stages read
# the partition's SDC with input_slew_closure, which times the setup side of
# every data input at the SDC's input_slew_max and the hold side at the BUFx2;
# the final reports, the views and sign-off keep the BUFx2 on both edges.
export PART_REPAIR_INPUT_SLEW_CLOSURE ?= 1

# Clock tree
# Clock wires are estimated on M5, where the tree is routed. The partition's
# mean insertion at its registers (SS) must stay within its target, because
# the top balances its own registers against it. The built tree has three to
# four buffer levels and a clock gate level, about 305 ps at SS.
export CLOCK_WIRE_LAYER ?= M5
export CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# The tree builder's dummy loads only even out leaf loads. In run clean-8
# they were 439 cells (53.9 um2). Without them the tree of run part-13 kept
# its port registers within 33.7 ps of the mean at SS, against 32.0 ps with
# them in run part-12 (limit 47.05 ps).
export PART_CLOCK_DUMMY_LOADS ?= 0
export PART_INSERTION_TARGET_PS ?= 320
# Clock pin slew at SS, placement estimate, over which a register's clock
# wire gets a buffer half way (flow/clock.tcl); the specification's limit is
# 60 ps at TT, and run clean-5's one miss read 70.7 ps here against 61.2 ps
# at TT in sign-off, with the next pin at 40 ps.
export CLOCK_PIN_SLEW_PS ?= 50

# Timing repair after the tree and at global route, in ps
# Detailed routing cost the partition about 30 ps of setup against the
# global route's estimate, so repair aims that far above zero.
export SETUP_MARGIN_PS ?= 30
export PART_HOLD_MARGIN_PS ?= 15
export TOP_HOLD_MARGIN_PS ?= 15
# Delay cells that only hold repair may use (flow/backend.tcl). With BUFx2
# alone, 3,910 hold buffers (285 um2) took the partition's final utilisation
# to 58.1% against its 56% target (run clean-2).
export PART_HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Slew and capacitance margin of repair_design, in percent
# The top's extracted wires carried 17 to 68% more capacitance than the
# global-route estimate on the nets that broke the slew limit in run top-4
# (runs/slew_rc.rst). The layer correction in flow/rc_egs_top.tcl takes the
# per-layer part, and the margin covers the detours that remain.
export PART_SLEW_MARGIN_PCT ?= 20
export TOP_SLEW_MARGIN_PCT ?= 30

# Fanout and legalisation at the top
# High-fanout nets of the spine (94 and 78 loads on one buffer) read 378 ps
# of slew once extracted, against 320, while global-route estimates passed.
# Repair buffers that land over a partition are legalised into the spine,
# up to the displacement given (um, x and y).
export TOP_MAX_FANOUT ?= 40
export TOP_MAX_DISPLACEMENT ?= 160 40

# Routing layers
# Signals from M2 and clocks from M4, up to M6 in the partition and M7 at
# the top. M8 and M9 carry only the supply mesh.
export PART_ROUTE_TOP ?= M6
export TOP_ROUTE_TOP ?= M7
export ROUTE_ADJUSTMENT ?= 0.25
export DETAILED_ROUTE_ITERATIONS ?= 64

# ECO on the routed database
# Threshold swaps keep ECO_GUARD_PS of the other check's slack on each
# swapped cell and aim hold and setup this far above zero.
export ECO_GUARD_PS ?= 20
export PART_ECO_HOLD_TARGET_PS ?= 12
export TOP_ECO_HOLD_TARGET_PS ?= 8
export ECO_SETUP_TARGET_PS ?= 5
# The resizing round repairs slew and capacitance on the extracted wires
# with this margin, in percent.
export ECO_SLEW_MARGIN_PCT ?= 20
# The top's round repairs to 30%: its incremental route rerouted net6692 of
# run clean-10, untouched at 238.9 ps (25% under the limit), to 335.2 ps.
export TOP_ECO_SLEW_MARGIN_PCT ?= 30

# Partition views
# Every data input of the partition's timing views gets this slew limit, so
# that the top repairs and signs off the slew at the pins (scripts/view_limits.py).
# The kit's own limit is 320 ps, but the views' setup constraints are scalar,
# taken at the partition SDC's driving cell, and the partition's hold cells at
# its pins slow with the slew: in run clean-10 u_part2's req_write pin read
# 164.7 ps flat, its HB4xp67 took 202.8 ps against 126.0 ps at 62.4 ps in
# u_part0, and the partition's side of the budget was 18.6 ps short. At 150 ps
# the top buffers the 131 pins that were over it.
export VIEW_INPUT_MAX_TRANSITION_PS ?= 150
