# Timing data of the top's own: wire capacitance per layer, early block views

# Wire capacitance
# Written by scripts/rc_fit.py from run top-4 (6_final.def and the sign-off
# SPEF at SS): the routed length of each of 10,612 nets per layer fitted to
# its extracted capacitance. The kit's figures read 0 to 30% low there, most
# on M6 and M7, where the top's long nets run (runs/slew_rc.rst).
# Resistance stays at the kit's figures.
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.2094
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.1542
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.2126
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.1876
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.2179
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.1911

# Early block views
# Each block's early view (flow/views.tcl) times hold at its outputs. The
# sign-off run reads only the late views, so flat timing judges these paths.
foreach folder [block_view_folders] {
  foreach corner {ss tt ff} {
    if {[sta::find_scene $corner] eq "NULL"} {
      continue
    }
    foreach file [glob -nocomplain $folder/*_${corner}[block_view_kind]_early.lib] {
      read_liberty -corner $corner -min $file
    }
  }
}
