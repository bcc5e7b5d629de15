# Raichur-EGS bank partition (egs_part)
include = "signoff/egs_part.limits.toml"
design = "designs/egs_part.json"

[files]
synth = "build/egs_part/1_synth.v"
odb = "build/egs_part/6_final.odb"
gds = "build/egs_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/egs_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/egs_part_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Port budgets. They hold in all four placements, and each figure is derived in egs_part_func.sdc.

# grant from the spine register beside the north pair, unregistered inside
[[timing.port]]
name = ["pool_grant"]
modes = ["func"]
input_ns = [0.0, 0.350]

# shown set's valid, which steers the spine's capture of all 768 data bits
[[timing.port]]
name = ["pool_valid"]
modes = ["func"]
output_ns = [0.0, 0.636]

# shown set, straight from the set registers through the set-select mux, held 40 ps
[[timing.port]]
name = ["pool_data", "pool_bag", "pool_error"]
modes = ["func"]
output_ns = [-0.040, 0.501]

# registered, and the enable of the lane input gate, whose clock is early
[[timing.port]]
name = ["lane_valid"]
modes = ["func"]
input_ns = [0.0, 0.400]

# registered, with more than half the period for the spine
[[timing.port]]
name = ["req_wdata"]
modes = ["func"]
input_ns = [0.0, 0.556]

[[timing.port]]
name = ["csr_addr"]
modes = ["func"]
input_ns = [0.0, 0.486]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.651]

# registered read outputs, held 40 ps for the spine's later capture clock
[[timing.port]]
name = ["rd_row", "rd_uncorrectable", "pool_filled"]
modes = ["func"]
output_ns = [-0.040, 0.4705]

# every other port meets a register inside, so each side has half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan is stitched after placement. Its ports stand in the RTL, with scan_out tied low until then.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the placed database, after synthesis"

[power]
mode = "func"

# Partition-level bench at the egs_part ports, for what the spine hides
[[extra_bench]]
top = "egs_part_tb"
files = ["tb/egs_part_tb.sv"]
plusargs = ["+test=pooling +seed=21", "+test=resets +seed=22"]

# Directed bench of the slice (tb/egs_reset_tb.sv): core resets that cut a
# stream of corrected lookups, then a CORRECTED read after each, with the
# spine's RTL around the partition; the design's bench run core_reset makes
# the same case with one 24-lookup bag of a corrected row per trial
[[extra_bench]]
top = "egs_reset_tb"
files = ["rtl/egs_sync.sv", "rtl/egs_core_reset.sv", "rtl/egs_write_hold.sv", "rtl/egs_ingress.sv", "rtl/egs_sideband.sv", "rtl/egs_crossbar.sv", "rtl/egs_pool_pair_mux.sv", "rtl/egs_pool_arbiter.sv", "rtl/egs_pool_output.sv", "rtl/egs_regfile.sv", "rtl/egs_ahb_slave.sv", "rtl/egs_ahb_core.sv", "rtl/egs_top.sv", "tb/egs_reset_tb.sv"]
plusargs = ["+seed=32"]

# ECCINJ stores bits 3:0, 14:8 and 22:16 of a register write, and the other
# bits read as zero, so these write-data inputs drive nothing.
[[allow]]
what = "unread_input"
names = ["csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[15]",
         "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]",
         "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "ECCINJ has no bits there; they are reserved and read as zero"
