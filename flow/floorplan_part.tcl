# Partition floorplan: outline, tracks, SRAM columns, pins and taps
source flow/common.tcl
source flow/scan.tcl
source flow/floorplan_checks.tcl

load_netlist $result_dir/1_synth.v
read_constraints $::env(SDC)
set block [ord::get_db_block]

# Outline from the synthesised cell area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation $::env(PART_UTILISATION)
set aspect $::env(PART_ASPECT)
set cell_budget [expr {$cell_area * $::env(PART_CELL_MARGIN)}]
set core_target [expr {($cell_budget + $macro_area) / $utilisation}]

# Height in pairs of rows, so that the MX copies keep their rails. Width in
# steps of 0.432 um, a whole number of sites (54 nm) and of M5 tracks (48 nm),
# so that the MY copies keep both grids.
set row_pair 0.54
set width_step 0.432
set height [expr {$row_pair * round(sqrt($core_target * $aspect) / $row_pair)}]
set width [expr {$width_step * ceil($core_target / $height / $width_step)}]
set height [expr {$height + $row_pair * $::env(PART_EXTRA_ROW_PAIRS)}]

# The die keeps a margin round the core, so that the edge rows' rails lie
# wholly inside it and reach their vias.
set margin_x $width_step
set margin_y $row_pair
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set derivation [join [list \
  [format "standard cells          %9.1f um2 (synthesised)" $cell_area] \
  [format "  with margin x%.2f      %9.1f um2 (scan, clock tree, repair)" $::env(PART_CELL_MARGIN) $cell_budget] \
  [format "SRAM macros             %9.1f um2" $macro_area] \
  [format "core at %.0f%%            %9.1f um2" [expr {100 * $utilisation}] $core_target] \
  [format "aspect (height/width)   %9.2f" $aspect] \
  [format "core height             %9.2f um (%d rows)" $height [expr {round($height / 0.27)}]] \
  [format "core width              %9.3f um" $width] \
  [format "core                    %9.1f um2, utilisation %.1f%%" [expr {$width * $height}] \
     [expr {100 * ($cell_budget + $macro_area) / ($width * $height)}]] \
  [format "die                     %9.3f x %.3f um" $die_width $die_height]] \n]
puts $derivation

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]] \
  -site $site_name

make_level_tracks

# SRAM columns
# Five columns of two tiers on the west side. Columns 1 and 2 hold data bits
# 127:0 and columns 3 and 4 bits 255:128, group g in column (g mod 2) of its
# pair and tier (g div 2). Column 5 stacks the check macros, two per tier.
# All SRAM pins are on one side edge (M4), so the left column of a pair is
# mirrored to face the read channel between them, and column 5 faces east.
# Read data leaves from the lower part of a macro's edge, so the south tier is
# also flipped about x to bring its read pins to the tier seam next to the mux.
set channel 12.0
set back_gap 1.08
set big_width [microns [[[ord::get_db] findMaster fakeram_256x128] getWidth]]
set big_height [microns [[[ord::get_db] findMaster fakeram_256x128] getHeight]]
set small_height [microns [[[ord::get_db] findMaster fakeram7_256x32] getHeight]]

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# The SRAM pins are 24 nm squares on M4 at 12 nm plus 48 nm steps of the
# macro's own height. On a row edge they fall 12 or 24 nm off the M4 tracks,
# where the router finds no access to them, so each macro is raised by the
# few nanometres that put its pins on track in its orientation.
proc pin_track_shift {master orient y} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
          if {$orient in {R180 MX}} {
            set centre [expr {[microns [$master getHeight]] - $centre}]
          }
          set track [expr {0.012 + 0.048 * ceil(($y + $centre - 0.012) / 0.048 - 1e-6)}]
          return [expr {round(($track - $y - $centre) * 1000) / 1000.0}]
        }
      }
    }
  }
  utl::error FLW 24 "[$master getName] has no pin on M4"
}

set column_x [list $margin_x]
foreach space [list $channel $back_gap $channel $back_gap] {
  lappend column_x [snap_up [expr {[lindex $column_x end] + $big_width + $space}] $site_width]
}
set tier_y [list $margin_y [expr {$margin_y + [snap_up $big_height $row_height]}]]
set check_step [snap_up $small_height $row_height]

# Orientations by column (1 to 5) and tier (south, north)
set column_orient {
  1 {R180 MY} 2 {MX R0} 3 {R180 MY} 4 {MX R0} 5 {R180 MY}
}

set macro_plan {}
foreach inst [sram_instances] {
  set name [$inst getName]
  if {![regexp {g_group\\?\[(\d)\\?\]\.(u_data_low|u_data_high|u_check)\.} $name -> group role]} {
    utl::error FLW 20 "SRAM $name has no group and half in its path"
  }
  set tier [expr {$group / 2}]
  switch $role {
    u_data_low {
      set column [expr {1 + $group % 2}]
      set y [lindex $tier_y $tier]
    }
    u_data_high {
      set column [expr {3 + $group % 2}]
      set y [lindex $tier_y $tier]
    }
    u_check {
      set column 5
      set y [expr {[lindex $tier_y $tier] + ($group % 2) * $check_step}]
    }
  }
  set x [lindex $column_x [expr {$column - 1}]]
  set orient [lindex [dict get $column_orient $column] $tier]
  set y [expr {$y + [pin_track_shift [$inst getMaster] $orient $y]}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  dict set macro_plan $name [list $x $y $orient $column $tier]
}
if {[dict size $macro_plan] != 12} {
  utl::error FLW 21 "expected 12 SRAMs, found [dict size $macro_plan]"
}
set macro_east [expr {[lindex $column_x 4] + [microns [[[ord::get_db] findMaster fakeram7_256x32] getWidth]]}]
puts [format "SRAM block %.2f x %.2f um, logic to the east %.2f um wide" \
  [expr {$macro_east - $margin_x}] [expr {[lindex $tier_y 1] + $big_height - $margin_y}] \
  [expr {$margin_x + $width - $macro_east}]]

# Pins
# All ports are on the east edge, facing the spine, in groups from the north
# (centre) end. They take every second track of M4 and M6, merged by height.
set pin_order {clock rd_ lane_ pool_ req_ csr_ scan_}
set corner_margin 1.0
set slots {}
foreach layer {M4 M6} pitch {0.096 0.128} {
  set first [expr {0.012 + $pitch * floor(($die_height - $corner_margin - 0.012) / $pitch)}]
  for {set y $first} {$y > $corner_margin} {set y [expr {$y - $pitch}]} {
    lappend slots [list [format %.3f $y] $layer]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]

set groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set group ""
  if {$name in {core_clk core_rst_n}} {
    set group clock
  } else {
    foreach prefix [lrange $pin_order 1 end] {
      if {[string match $prefix* $name]} {
        set group $prefix
        break
      }
    }
  }
  if {$group eq ""} {
    utl::error FLW 22 "port $name belongs to no pin group"
  }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  if {$bit eq ""} {
    set bit 0
  }
  dict lappend groups $group [list $base $bit $name]
}

set slot 0
set pin_report {}
foreach group $pin_order {
  if {![dict exists $groups $group]} {
    continue
  }
  # Buses in the order in which the netlist declares them, bits upwards
  set bases {}
  foreach entry [dict get $groups $group] {
    if {[lindex $entry 0] ni $bases} {
      lappend bases [lindex $entry 0]
    }
  }
  set ordered {}
  foreach base $bases {
    set bits [lsearch -all -inline -index 0 [dict get $groups $group] $base]
    lappend ordered {*}[lsort -integer -index 1 $bits]
  }
  set top_y [lindex $slots $slot 0]
  foreach entry $ordered {
    lassign [lindex $slots $slot] y layer
    if {$y eq ""} {
      utl::error FLW 23 "the east edge has too few pin slots"
    }
    set thickness [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name [lindex $entry 2] -layer $layer -location [list $die_width $y] \
      -pin_size [list 0.192 $thickness] -force_to_die_boundary
    incr slot
  }
  lappend pin_report [format "%-8s %5d pins  y %7.3f to %7.3f um" $group [llength $ordered] \
    $top_y [lindex $slots [expr {$slot - 1}] 0]]
}
puts [join $pin_report \n]

# Taps and keep-outs
# Rows stop 2 um short of every macro, which keeps cells out of the pin
# access on the channel side and leaves room for the macro supply vias.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# Scan flops and ties
swap_scan_flops scan_en
foreach pin [list $tie_low_cell/L $tie_high_cell/H] {
  set library [get_name [get_property [lindex [get_lib_cells */[file dirname $pin]] 0] library]]
  repair_tie_fanout -separation 5 $library/$pin
}

# Checks
check_macro_placement $macro_plan $site_width 0.001
check_pins_on_track
write_report floorplan.txt "$derivation\n\n[join $pin_report \n]\n\n[macro_table $macro_plan]"

write_db $result_dir/2_floorplan.odb
