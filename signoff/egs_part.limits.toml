# Raichur-EGS bank partition (egs_part): the specification's limits
kind = "block"
kit = "asap7"

# planned 22,000 cells; the ceiling allows for synthesis settings
cells = 44000

[limits]
# 3% per rail in all, shared with the top level (2.0%)
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# each macro as if it read in every cycle
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# core clock, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

# scan shift at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# frozen outline, 143.856 x 208.440 um, from 56% utilization of cells and macros
[[goal]]
figure = "die_area_um2"
max = 29986.0
