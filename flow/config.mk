# Flow settings for the stages of both levels

# Threshold flavours. The first gives flops, ties and clock buffers. ABC maps
# to SYNTH_VT_FLAVOURS only, so SLVT enters through repair alone.
export VT_FLAVOURS ?= LVT RVT SLVT
export SYNTH_VT_FLAVOURS ?= LVT RVT

# Core clock period for mapping, in ps
export SYNTH_PERIOD_PS ?= 941

# Partition outline: synthesised cell area plus a margin for scan, clock
# tree and repair, at the specification's utilisation, height over width
export PART_UTILISATION ?= 0.56
export PART_CELL_MARGIN ?= 1.20
export PART_ASPECT ?= 1.45

# Global placement target density of the standard cells
export PLACE_DENSITY ?= 0.60

# Clock tree
# Clock wires are estimated on M5, where the tree is routed. The partition's
# mean insertion at its registers (SS) must stay within its target, because
# the top balances its own registers against it. The plan's first figure was
# 200 ps; the built tree has three to four buffer levels and a clock gate
# level, about 305 ps at SS.
export CLOCK_WIRE_LAYER ?= M5
export CLOCK_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PART_INSERTION_TARGET_PS ?= 320

# Timing repair after the tree and at global route, in ps. Detailed routing
# cost the partition about 30 ps of setup against the global route's
# estimate, so repair aims that far above zero. The hold margin covers the 4
# to 6 ps by which hold inside a partition reads worse in flat timing, and
# what routing takes off.
export SETUP_MARGIN_PS ?= 30
export HOLD_MARGIN_PS ?= 15
export SLEW_MARGIN_PCT ?= 20

# The ECO's threshold swaps keep this much slack of the other check on each
# swapped cell, and aim hold this far above zero, in ps
export ECO_GUARD_PS ?= 20
export ECO_HOLD_TARGET_PS ?= 8

# Routing layers: signals from M2, clocks from M4, up to M6 in the partition
# and M7 at the top. M8 and M9 carry only the supply mesh.
export PART_ROUTE_TOP ?= M6
export TOP_ROUTE_TOP ?= M7
export ROUTE_ADJUSTMENT ?= 0.25
export DETAILED_ROUTE_ITERATIONS ?= 64

FLOW_SETTINGS := VT_FLAVOURS SYNTH_VT_FLAVOURS SYNTH_PERIOD_PS PART_UTILISATION \
	PART_CELL_MARGIN PART_ASPECT PLACE_DENSITY

# Stages from the clock tree on hash these as well
BACKEND_SETTINGS := CLOCK_WIRE_LAYER CLOCK_BUFFERS PART_INSERTION_TARGET_PS \
	SETUP_MARGIN_PS HOLD_MARGIN_PS SLEW_MARGIN_PCT PART_ROUTE_TOP TOP_ROUTE_TOP ROUTE_ADJUSTMENT \
	DETAILED_ROUTE_ITERATIONS

# The ECO stage hashes these as well
ECO_SETTINGS := ECO_GUARD_PS ECO_HOLD_TARGET_PS

# Top only
# The spine holds about 4,000 um2 of cells in about 34,000 um2, so at the
# partition's placement density the top's logic packed into two blocks at
# the inner corners of the partitions, where their pins are densest, and the
# first global route of run top-3 kept 29 overflowing edges there after 50
# rounds. A lower density spreads it.
export TOP_PLACE_DENSITY ?= 0.30
# High-fanout nets of the spine (94 and 78 loads on one buffer) read 378 ps
# of slew once extracted, against 320, while global-route estimates passed.
export TOP_MAX_FANOUT ?= 40
# Repair buffers that land over a partition are legalised into the spine,
# up to this far (um, x and y): half a partition's width and more.
export TOP_MAX_DISPLACEMENT ?= 160 40

TOP_SETTINGS := TOP_PLACE_DENSITY TOP_MAX_FANOUT TOP_MAX_DISPLACEMENT
