# Final database, DEF for the GDS, netlist and parasitics of each corner
source flow/common.tcl
source flow/reports.tcl
source flow/backend.tcl

# The final reports time the ports at the specification's load and driving
# cell, as sign-off does, not at the load and slew that the repair stages
# sized for.
unset -nocomplain ::env(REPAIR_OUTPUT_LOAD_FF) ::env(REPAIR_INPUT_SLEW_CLOSURE)

load_stage $result_dir/5_resize.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
global_connect
check_supply_pins final

write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $result_dir/6_final.v

# Parasitics
# The port delays count from the register nearest the mean clock arrival,
# which needs the extracted wires, so the constraints are read again after
# the SPEF, and the SPEF after them (see the ECO stage).
write_parasitics $result_dir/6_final
read_parasitics $result_dir/6_final
read_constraints $::env(SDC)
read_parasitics $result_dir/6_final

# Reports
report_cells final
report_port_cell_distance final
report_stage_timing final
report_clock_tree final [lmap clock [all_clocks] {get_full_name $clock}]
