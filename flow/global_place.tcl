# Global placement with scan chains stitched and ports buffered
source flow/common.tcl
source flow/scan.tcl
source flow/port_buffers.tcl

load_stage $result_dir/3_pdn.odb
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

# Chains by location
# A quick first placement gives the flops a rough position, and the chains
# are cut from a serpentine through it before the real placement.
global_placement -skip_nesterov_place
foreach {clock bits} $::env(SCAN_CHAINS) {
  stitch_scan_chains $clock $bits [expr {[info exists ::env(SCAN_KEEP_OFF_END)] ? $::env(SCAN_KEEP_OFF_END) : {}}]
}

# Port buffers, so that every port sees one known driver or load
buffer_ports -inputs -outputs

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
if {$::env(PORT_BUFFERS_AT_PORTS)} {
  place_port_buffers_at_ports
}
estimate_parasitics -placement

# Spare cells, fixed from here on
source flow/spares.tcl
insert_spare_cells

# Checks
check_unconstrained global_place
report_design_area

write_db $result_dir/4_1_global.odb
