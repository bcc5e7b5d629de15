# Top power grid: spine rails and straps, M7 over each partition, M8 and M9 mesh
source flow/common.tcl

load_stage $result_dir/2_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and die
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0

# M8 and M9 carry no signals, so both take the widest strap the kit allows
# at its wide-metal spacing. M9 puts a strap of each rail on every column of
# that rail's bumps: VDD at x = 25 + 50k um, VSS at x = 50k um.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.571 -pitch 7.143 -offset 3.139 \
  -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the kit's via spacing above M6, so these
# connections get a cut pitch: 78 nm for V6 and 114 nm for V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# M7 pairs at 10.8 um cross every M6 pin stripe of a copy, with one pair on
# the copy's centre line and the outer pairs 6.8 um inside its edges.
# The halo reaches 10 um, the channel's limit, above and below each copy, so
# the core grid keeps no strap below M8 in the channels and margins, which
# hold no rows. With a 1 um halo, whether a channel strap stayed depended on
# the copy's routed obstruction, and in run clean-6 one M6 strap and 54 M5
# segments of VDD went while their VSS twins stayed.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells egs_part \
  -orient {R0 R180 MX MY} -halo {1.0 10.0 1.0 10.0}
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.072 -pitch 10.8 -offset 6.820 \
  -starts_with POWER
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# Routing keep-outs beside the spine
# Every partition pin faces the spine, so no top signal has a reason to run
# in the channels between the copies or in the margins between the copies
# and the die's edge, and run top-5 showed the router using them as detours
# of 350 um on M2 and M3 (runs/top_6.rst). Each side of the spine, the area
# not covered by a copy gets an obstruction on every signal layer. They are
# made after pdngen, which would keep its straps out of them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "egs_part"} {
    set box [$inst getBBox]
    lappend copies [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $copies] != 4} {
  utl::error FLW 42 "expected four copies of egs_part, found [llength $copies]"
}
set copies [lsort -integer -index 0 $copies]
set keepouts {}
foreach side [list [lrange $copies 0 1] [lrange $copies 2 3]] {
  set side [lsort -integer -index 1 $side]
  lassign [lindex $side 0] sx0 sy0 sx1 sy1
  lassign [lindex $side 1] nx0 ny0 nx1 ny1
  if {$sx0 != $nx0 || $sx1 != $nx1} {
    utl::error FLW 43 "copies on one side of the spine are not aligned"
  }
  if {$sx0 < [$die xMax] / 2} {
    set xa [$die xMin]
    set xb $sx1
    set margin [list [$die xMin] [$die yMin] $sx0 [$die yMax]]
  } else {
    set xa $sx0
    set xb [$die xMax]
    set margin [list $sx1 [$die yMin] [$die xMax] [$die yMax]]
  }
  lappend keepouts $margin [list $xa [$die yMin] $xb $sy0] [list $xa $sy1 $xb $ny0] \
    [list $xa $ny1 $xb [$die yMax]]
}
set obstructions 0
foreach box $keepouts {
  lassign $box xa ya xb yb
  if {$xb <= $xa || $yb <= $ya} {
    continue
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $layer] $xa $ya $xb $yb
    incr obstructions
  }
}
puts "keep-outs: $obstructions routing obstructions in the channels and margins beside the spine"

# Checks
# Cells are not placed yet, so the grid check looks at fixed instances only.
check_supply_pins "power grid"
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning -error_file $report_dir/power_grid_$net.rpt]} {
    utl::error FLW 41 "$net has unconnected shapes or pins, see $report_dir/power_grid_$net.rpt"
  }
}

write_db $result_dir/3_pdn.odb
