# Raichur-EGS slice top level (egs_top)
include = ["signoff/egs_top.limits.toml", "signoff/egs_top_bumps.toml"]
design = "design.json"

[vars]
# views of the routed partition; CI's early run reads those of the placed one
part_views = "views"

[files]
synth = "build/egs_top/1_synth.v"
odb = "build/egs_top/6_final.odb"
gds = "build/egs_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/egs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/egs_top_shift.sdc"]

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Hardened partition, placed four times. Each view is written in a session of its own corner.
[[macro]]
name = "egs_part"
lef = "build/egs_part/$part_views/egs_part.lef"
gds = "build/egs_part/6_final.gds"
lib = { slow = "build/egs_part/$part_views/egs_part_ss.lib", typical = "build/egs_part/$part_views/egs_part_tt.lib", fast = "build/egs_part/$part_views/egs_part_ff.lib" }

# AHB crossing between fab_clk and core_clk

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.entry_rst_n"]
reason = "registered copy of fab_rst_n that resets the core half of the crossing, through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
reason = "four-phase request into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_core.acknowledge"]
reason = "four-phase acknowledge back into fab_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.hold_word", "u_ahb_slave.hold_write", "u_ahb_slave.hold_wdata"]
reason = "held transfer, loaded no later than the edge that raises the request and kept until the acknowledge returns, read by the core half only once the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_core.response_rdata", "u_ahb_core.response_in_reset"]
reason = "read data and in-reset bit, loaded with the acknowledge and kept until the request falls, taken by the slave only once the acknowledge has passed its synchronizer"

# A transfer starts on NONSEQ or SEQ alike (HTRANS 2'b10 or 2'b11), so only
# bit 1 of HTRANS decides; the slave has no burst state that SEQ would need.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on NONSEQ and SEQ alike, which bit 1 alone tells from IDLE and BUSY"

# In the functional mode the scan inputs are left undriven by the tester and
# reach only scan-input pins (each scan_in drives one chain's first SI pin,
# in the spine or inside a partition, through buffers alone: see the proof
# script scan_in_loads.tcl), which scan_en = 0 deselects. Their setup is cut
# in the func SDC for that reason; in shift mode they are timed.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data, held by the tester outside shift and read only through scan-input pins that scan_en = 0 deselects in this mode"

# Scan is stitched after placement. Its ports stand in the RTL, with scan_out tied low until then.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the placed database, after synthesis"

# Directed bench: core resets that cut a stream of corrected lookups, then a
# CORRECTED read after each; the design's bench run core_reset makes the
# same case with one 24-lookup bag of a corrected row per trial
[[extra_bench]]
top = "egs_reset_tb"
files = ["tb/egs_reset_tb.sv"]
plusargs = ["+seed=31"]

[power]
mode = "func"
