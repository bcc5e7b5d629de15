# Partition power grid: M1 and M2 rails, M5 and M6 straps, supply pins on both
source flow/common.tcl

load_stage $result_dir/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rows and straps
# The straps run over the SRAMs, whose obstructions end at M4, and are the
# partition's supply pins for the top's M7. Most of a cell's drop is the
# 18 nm M1 and M2 rails between the cell and the nearest M5 strap of its
# rail, so the M5 pairs stand 2.7 um apart: at 5.4 um, run clean-7 read 1.02%
# on VDD at a clock buffer 2 um from its strap, against the 1.0% limit.
define_pdn_grid -name core -voltage_domains CORE -pins {M5 M6}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM rails
# The SRAM supply pins are M4 rails across the whole macro. The M5 straps of
# the core grid cross them, and this grid adds the vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Checks
# Cells are not placed yet, so the grid check looks at fixed instances only.
check_supply_pins "power grid"
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.rpt]} {
    utl::error FLW 40 "$net has unconnected shapes or pins, see $report_dir/power_grid_$net.rpt"
  }
}

write_db $result_dir/3_pdn.odb
