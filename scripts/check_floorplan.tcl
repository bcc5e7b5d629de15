# Placed partition against the floorplan and scan targets
#
# openroad -exit scripts/check_floorplan.tcl with ODB (the placed partition,
# or the placed top) and the targets in the environment.
# Exits non-zero on any miss, and on anything that it cannot read.

set faults {}
set notes {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL  $text"
}

proc pass {text} {
  puts "PASS  $text"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Spare cells against the table of flow/spare_cells.txt: every cell of every
# cluster present, of its planned cell, on its site and fixed, its inputs on
# its cluster's tie cells and its output open, dont-touch on all but the
# flops, and no spare outside the table. The counts go by region and cell.
source flow/spares.tcl

# Straps of one layer as {centre rail axis} entries, one entry a position
proc strap_sequence {entries} {
  set seen [dict create]
  set sequence {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry centre rail
    if {![dict exists $seen "$centre,$rail"]} {
      dict set seen "$centre,$rail" 1
      lappend sequence $entry
    }
  }
  return $sequence
}

# The rails take turns across the region
proc rails_alternate {entries} {
  set previous ""
  foreach entry [strap_sequence $entries] {
    set rail [lindex $entry 1]
    if {$rail eq $previous} {
      return 0
    }
    set previous $rail
  }
  return 1
}

# The one strap more of one rail ends the pattern within one pitch of a die
# edge: the rails alternate, so both ends belong to that rail, and one of
# them must lie closer to its edge than the rail's own pitch.
proc pattern_end_strap {entries die} {
  set sequence [strap_sequence $entries]
  if {[llength $sequence] < 3 || ![rails_alternate $entries]} {
    return 0
  }
  set pitch [expr {[lindex $sequence 2 0] - [lindex $sequence 0 0]}]
  set axis [lindex $sequence 0 2]
  if {$axis eq "y"} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set first [lindex $sequence 0 0]
  set last [lindex $sequence end 0]
  return [expr {$last > $high - $pitch || $first < $low + $pitch}]
}

proc check_spares {block} {
  global spare_prefix
  if {[catch {read_spare_plan [$block getName]} plan]} {
    fault $plan
    return
  }
  set units [$block getDbUnitsPerMicron]
  set obstacles [spare_obstacles $block]
  set planned [dict create]
  set found [dict create]
  set names [dict create]
  set misses 0
  set area 0.0
  foreach cluster [dict get $plan clusters] {
    lassign $cluster name region
    if {[catch {spare_cluster_sites $block $plan $cluster $obstacles} sites]} {
      fault "spares: $sites"
      incr misses
      continue
    }
    set ties [dict create low $spare_prefix${name}_low high $spare_prefix${name}_high]
    foreach site $sites entry [dict get $plan mix] {
      lassign $site role cell x y orient
      set tie [lindex $entry 2]
      set inst_name $spare_prefix${name}_$role
      dict set names $inst_name 1
      dict incr planned "$region $cell"
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        fault "spare $inst_name ($cell) of the $region region is missing"
        incr misses
        continue
      }
      set master [$inst getMaster]
      dict incr found "$region [$master getName]"
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
      if {[$master getName] ne $cell} {
        fault "spare $inst_name is [$master getName], planned $cell"
        incr misses
      }
      lassign [$inst getLocation] at_x at_y
      if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
        fault [format "spare %s is at (%.3f, %.3f) um %s, planned (%.3f, %.3f) um %s" $inst_name \
          [um $at_x] [um $at_y] [$inst getOrient] [um $x] [um $y] $orient]
        incr misses
      }
      if {![$inst isFixed]} {
        fault "spare $inst_name is [$inst getPlacementStatus], not fixed"
        incr misses
      }
      set flop [string match SDF* $cell]
      if {[$inst isDoNotTouch] == $flop} {
        fault "spare $inst_name has dont-touch [expr {$flop ? {set} : {unset}}]"
        incr misses
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        set pin [[$iterm getMTerm] getName]
        if {[string match TIELO* $cell] || [string match TIEHI* $cell]} {
          set want [dict get $ties [expr {[string match TIELO* $cell] ? "low" : "high"}]]
        } elseif {[$iterm isInputSignal]} {
          set want [dict get $ties $tie]
        } else {
          set want nothing
        }
        if {$net_name ne $want} {
          fault "spare $inst_name/$pin is on $net_name, planned $want"
          incr misses
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[is_spare $inst] && ![dict exists $names [$inst getName]]} {
      fault "spare [$inst getName] is not in the table"
      incr misses
    }
  }

  set lines [list [format "  %-14s %-22s %7s %7s" region cell planned found]]
  foreach key [lsort [dict keys [dict merge $planned $found]]] {
    lassign $key region cell
    set want [expr {[dict exists $planned $key] ? [dict get $planned $key] : 0}]
    set have [expr {[dict exists $found $key] ? [dict get $found $key] : 0}]
    lappend lines [format "  %-14s %-22s %7d %7d" $region $cell $want $have]
  }
  puts "spare cells by region and cell:\n[join $lines \n]"
  if {!$misses} {
    set count [tcl::mathop::+ {*}[dict values $planned]]
    pass [format "%d spare and tie cells in %d clusters as planned, fixed on their sites, tied and open, %.2f um2" \
      $count [llength [dict get $plan clusters]] $area]
  }
}

foreach name {ODB UTILISATION UTILISATION_TOLERANCE MAX_CHAIN PART_CHAINS TOP_LAYER SLVT_SHARE MAX_CHANNEL} {
  if {![info exists ::env($name)]} {
    puts "FAIL  setting $name is not given"
    exit 1
  }
}
if {![file exists $::env(ODB)]} {
  puts "FAIL  database $::env(ODB) does not exist"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  $::env(ODB) holds no design"
  exit 1
}

# The top: the four copies in their corners and orientations, the south ones
# at y = 0 mod 192 nm and the north ones with their upper edge at 24 nm mod
# 192 nm, and the channel between the pairs within its limit
if {[$block getName] eq "egs_top"} {
  set plan {u_part0 R0 south u_part1 MY south u_part2 MX north u_part3 R180 north}
  set boxes {}
  foreach {name orient side} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "$name is missing"
      continue
    }
    set box [$inst getBBox]
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getOrient] ne $orient} {
      fault "$name is [$inst getOrient], planned $orient"
    }
    set edge [expr {$side eq "south" ? [$box yMin] : [$box yMax]}]
    set want [expr {$side eq "south" ? 0 : 24}]
    if {$edge % 192 != $want} {
      fault [format "%s edge at %.3f um is %d nm mod 192 nm, planned %d" $name [um $edge] [expr {$edge % 192}] $want]
    }
  }
  if {[llength $faults] == 0} {
    pass "four copies in place and orientation, on track"

    # Channel between the pairs on each side of the spine, and the spine
    # between the copies of each pair, which has no limit but must be open
    foreach {side south north} {west u_part0 u_part2 east u_part1 u_part3} {
      set channel [expr {[lindex [dict get $boxes $north] 1] - [lindex [dict get $boxes $south] 3]}]
      if {[um $channel] > $::env(MAX_CHANNEL)} {
        fault [format "%s channel between the pairs %.3f um, limit %s um" $side [um $channel] $::env(MAX_CHANNEL)]
      } else {
        pass [format "%s channel between the pairs %.3f um (limit %s um)" $side [um $channel] $::env(MAX_CHANNEL)]
      }
    }
    foreach {pair west east} {south u_part0 u_part1 north u_part2 u_part3} {
      set spine [expr {[lindex [dict get $boxes $east] 0] - [lindex [dict get $boxes $west] 2]}]
      if {$spine <= 0} {
        fault [format "%s pair overlaps by %.3f um across the spine" $pair [um [expr {-$spine}]]]
      } else {
        pass [format "spine between the %s pair %.3f um" $pair [um $spine]]
      }
    }

    # E2 south of the crossbar band
    # The crossbar muxes and E7 registers sit beside the copies' rd_ and
    # lane_ pins, so the band is the span of those pins over all four copies.
    # Every E2 register must lie wholly south of it, or the E1 to E2 bus runs
    # through the band.
    set centre [expr {([lindex [dict get $boxes u_part0] 3] + [lindex [dict get $boxes u_part2] 1]) / 2}]
    set band_south ""
    set band_north ""
    foreach name {u_part0 u_part1 u_part2 u_part3} {
      foreach iterm [[$block findInst $name] getITerms] {
        if {![regexp {^(rd|lane)_} [[$iterm getMTerm] getName]]} {
          continue
        }
        set box [$iterm getBBox]
        if {$band_south eq "" || [$box yMin] < $band_south} {
          set band_south [$box yMin]
        }
        if {$band_north eq "" || [$box yMax] > $band_north} {
          set band_north [$box yMax]
        }
      }
    }
    set registers 0
    set northmost ""
    set unplaced 0
    set inside 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^u_ingress[./]e2_} [$inst getName]] || !([string match DFF* $master] || [string match SDF* $master])} {
        continue
      }
      incr registers
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        incr unplaced
        continue
      }
      set box [$inst getBBox]
      if {$northmost eq "" || [$box yMax] > [lindex $northmost 1]} {
        set northmost [list [$inst getName] [$box yMax]]
      }
      if {$band_south ne "" && [$box yMax] > $band_south} {
        incr inside
        if {$inside <= 5} {
          fault [format "E2 register %s reaches y %.3f um, north of the crossbar band's south edge at %.3f um" \
            [$inst getName] [um [$box yMax]] [um $band_south]]
        }
      }
    }
    if {$band_south eq ""} {
      fault "no rd_ or lane_ pins on the copies, so the crossbar band is unknown"
    } elseif {$registers == 0} {
      fault "no E2 register (u_ingress.e2_*) in the spine"
    } elseif {$unplaced} {
      fault "$unplaced of $registers E2 registers are not placed"
    } elseif {$inside} {
      fault "$inside of $registers E2 registers lie in or north of the crossbar band"
    } else {
      lassign $northmost name y
      pass [format "%d E2 registers south of the crossbar band, the northmost at y %.3f um (%s), band %.3f to %.3f um, centre line %.3f um" \
        $registers [um $y] $name [um $band_south] [um $band_north] [um $centre]]
    }

    # No top M6 strap against a partition M6 pin
    # Pin shapes come from the partition's abstract, moved into place by each
    # copy's orientation and origin. Vias are left out, because the top joins
    # the partitions' grids with M6 to M7 vias on purpose.
    set m6 [[ord::get_db_tech] findLayer M6]
    set pins {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || [$master getName] ne "egs_part"} {
        continue
      }
      set orient [$inst getOrient]
      lassign [$inst getOrigin] origin_x origin_y
      set flip_x [expr {$orient in {MY R180} ? -1 : 1}]
      set flip_y [expr {$orient in {MX R180} ? -1 : 1}]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            if {[$shape getTechLayer] ne $m6} {
              continue
            }
            set x0 [expr {$origin_x + $flip_x * [$shape xMin]}]
            set x1 [expr {$origin_x + $flip_x * [$shape xMax]}]
            set y0 [expr {$origin_y + $flip_y * [$shape yMin]}]
            set y1 [expr {$origin_y + $flip_y * [$shape yMax]}]
            lappend pins [list "[$inst getName]/[$mterm getName]" \
              [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
          }
        }
      }
    }
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {![$wire isVia] && [$wire getTechLayer] eq $m6} {
            lappend straps [list [$net getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          }
        }
      }
    }
    set nearest ""
    set against 0
    foreach strap $straps {
      lassign $strap net sx0 sy0 sx1 sy1
      set strap_spacing [$m6 getSpacing [expr {min($sx1 - $sx0, $sy1 - $sy0)}]]
      foreach pin $pins {
        lassign $pin pin_name px0 py0 px1 py1
        set dx [expr {max(0, $px0 - $sx1, $sx0 - $px1)}]
        set dy [expr {max(0, $py0 - $sy1, $sy0 - $py1)}]
        set gap [expr {hypot($dx, $dy)}]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} {
          set nearest [list $gap $net $pin_name]
        }
        set spacing [expr {max($strap_spacing, [$m6 getSpacing [expr {min($px1 - $px0, $py1 - $py0)}]])}]
        if {$gap < $spacing} {
          incr against
          if {$against <= 5} {
            fault [format "top M6 strap of %s at (%.3f %.3f) to (%.3f %.3f) um lies %.3f um from %s, spacing %.3f um" \
              $net [um $sx0] [um $sy0] [um $sx1] [um $sy1] [um $gap] $pin_name [um $spacing]]
          }
        }
      }
    }
    if {[llength $pins] == 0} {
      fault "no M6 pin shapes on the partition copies"
    } elseif {$against} {
      fault "$against top M6 strap and partition M6 pin pairs within the M6 spacing"
    } elseif {[llength $straps] == 0} {
      pass "no top M6 power strap, [llength $pins] partition M6 pin shapes"
    } else {
      lassign $nearest gap net pin_name
      pass [format "%d top M6 strap shapes, the nearest %.3f um from a partition M6 pin (%s to %s), %d pin shapes" \
        [llength $straps] [um $gap] $net $pin_name [llength $pins]]
    }

    # Grid straps by rail, layer and region
    # A strap shape counts in every region that it overlaps. The channels and
    # margins hold no rows, and the partition grid's halo keeps the core grid
    # out of them below M8. Elsewhere each rail must have as many straps as
    # the other, except where the plan gives the reason: the followpin rails
    # on M1 and M2 alternate from VSS, so a region may hold one more VSS rail,
    # and the M8 and M9 mesh crosses regions that are no whole number of its
    # pitches, so either rail may show one more strap there. The spine's M5,
    # M6 and M7 straps come in VSS and VDD pairs from one die edge, so the two
    # rails must alternate across the spine; one strap more of one rail may
    # stand only as the last of the pattern, within one pitch of the far die
    # edge, where its twin would cross the edge (M6 VSS at 427.653 um in the
    # 428.220 um die of run clean-10).
    set die [$block getDieArea]
    lassign [dict get $boxes u_part0] sw_x0 sw_y0 sw_x1 sw_y1
    lassign [dict get $boxes u_part1] se_x0 se_y0 se_x1 se_y1
    lassign [dict get $boxes u_part2] nw_x0 nw_y0 nw_x1 nw_y1
    lassign [dict get $boxes u_part3] ne_x0 ne_y0 ne_x1 ne_y1
    set regions [list \
      spine [list $sw_x1 [$die yMin] $se_x0 [$die yMax]] \
      "west channel" [list $sw_x0 $sw_y1 $sw_x1 $nw_y0] \
      "east channel" [list $se_x0 $se_y1 $se_x1 $ne_y0] \
      "west margin" [list [$die xMin] [$die yMin] $sw_x0 [$die yMax]] \
      "east margin" [list $se_x1 [$die yMin] [$die xMax] [$die yMax]] \
      "south-west margin" [list $sw_x0 [$die yMin] $sw_x1 $sw_y0] \
      "south-east margin" [list $se_x0 [$die yMin] $se_x1 $se_y0] \
      "north-west margin" [list $nw_x0 $nw_y1 $nw_x1 [$die yMax]] \
      "north-east margin" [list $ne_x0 $ne_y1 $ne_x1 [$die yMax]]]
    set strap_layers {M1 M2 M5 M6 M7 M8 M9}
    set counts [dict create]
    set centres [dict create]
    foreach rail {VDD VSS} {
      set net [$block findNet $rail]
      if {$net eq "NULL"} {
        fault "no $rail net"
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            continue
          }
          set layer [[$wire getTechLayer] getName]
          if {$layer ni $strap_layers} {
            continue
          }
          foreach {region box} $regions {
            lassign $box x0 y0 x1 y1
            if {[$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1} {
              dict incr counts "$layer,$region,$rail"
              if {$region eq "spine" && $layer in {M5 M6 M7}} {
                # Centre across the strap: y for a horizontal strap, x for an upright one
                if {[$wire getDX] > [$wire getDY]} {
                  dict lappend centres $layer [list [expr {([$wire yMin] + [$wire yMax]) / 2}] $rail y]
                } else {
                  dict lappend centres $layer [list [expr {([$wire xMin] + [$wire xMax]) / 2}] $rail x]
                }
              }
            }
          }
        }
      }
    }
    set grid_misses 0
    set lines {}
    foreach layer $strap_layers {
      foreach {region box} $regions {
        set vdd [expr {[dict exists $counts "$layer,$region,VDD"] ? [dict get $counts "$layer,$region,VDD"] : 0}]
        set vss [expr {[dict exists $counts "$layer,$region,VSS"] ? [dict get $counts "$layer,$region,VSS"] : 0}]
        if {$vdd == 0 && $vss == 0} {
          if {$region eq "spine"} {
            fault "no $layer strap of either rail in the spine"
            incr grid_misses
          }
          continue
        }
        lappend lines [format "  %-3s %-18s VDD %4d  VSS %4d" $layer $region $vdd $vss]
        if {$region ne "spine" && $layer ni {M8 M9}} {
          fault "$layer straps in the $region: VDD $vdd, VSS $vss, where the core grid keeps none"
          incr grid_misses
        } elseif {$layer in {M1 M2} && !($vss == $vdd || $vss == $vdd + 1)} {
          fault "$layer followpin rails in the $region: VDD $vdd, VSS $vss"
          incr grid_misses
        } elseif {$layer in {M8 M9} && abs($vdd - $vss) > 1} {
          fault "$layer mesh straps in the $region: VDD $vdd, VSS $vss"
          incr grid_misses
        } elseif {$layer ni {M1 M2 M8 M9} && $vdd != $vss && !($region eq "spine" && abs($vdd - $vss) == 1
                  && [pattern_end_strap [dict get $centres $layer] $die])} {
          fault "$layer straps in the $region: VDD $vdd, VSS $vss"
          incr grid_misses
        } elseif {$layer in {M5 M6 M7} && $region eq "spine" && ![rails_alternate [dict get $centres $layer]]} {
          fault "$layer straps in the spine do not alternate between the rails"
          incr grid_misses
        }
      }
    }
    puts "grid straps by layer and region:\n[join $lines \n]"
    if {!$grid_misses} {
      pass "grid straps of both rails agree by layer and region, none below M8 in the channels and margins"
    }
  }

  check_spares $block

  if {[llength $faults]} {
    puts "floorplan check: [llength $faults] misses"
    exit 1
  }
  puts "floorplan check: all targets held"
  exit 0
}
if {[$block getName] ne "egs_part"} {
  puts "FAIL  $::env(ODB) holds [$block getName], not egs_part or egs_top"
  exit 1
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [$die xMax]

# Outline
set width [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$height / $width}]
if {$aspect < 1.0 || $aspect > 2.0} {
  fault [format "core aspect %.2f is outside 1 to 2" $aspect]
} else {
  pass [format "core %.3f x %.3f um, aspect %.2f" $width $height $aspect]
}
set die_height [$die yMax]
if {($die_height / 270) % 2 != 0 || $die_height % 270 != 0} {
  fault [format "die height %.3f um is not an even number of 0.27 um rows" [um $die_height]]
}

# Utilisation: cells, taps and macros over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    if {[is_spare $inst]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
set target [expr {100.0 * $::env(UTILISATION)}]
if {abs($utilisation - $target) > $::env(UTILISATION_TOLERANCE)} {
  fault [format "utilisation %.1f%% is more than %s points from %.0f%%" $utilisation $::env(UTILISATION_TOLERANCE) $target]
} else {
  pass [format "utilisation %.1f%% (target %.0f%%)" $utilisation $target]
}

# SLVT share of the cells
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
if {$cells == 0} {
  fault "no standard cells"
} elseif {$share > $::env(SLVT_SHARE)} {
  fault [format "SLVT %.1f%% of %d cells, limit %s%%" $share $cells $::env(SLVT_SHARE)]
} else {
  pass [format "SLVT %.1f%% of %d cells (limit %s%%)" $share $cells $::env(SLVT_SHARE)]
}

# Macros: twelve, each facing its read channel, with cells kept 1 um away
if {[llength $macros] != 12} {
  fault "[llength $macros] macros, expected 12"
}
set columns {}
foreach inst $macros {
  dict lappend columns [[$inst getBBox] xMin] $inst
}
set column_x [lsort -integer [dict keys $columns]]
if {[llength $column_x] != 5} {
  fault "macros stand in [llength $column_x] columns, expected 5"
}
# The kit's SRAM pins are on the west edge in R0 and MX, on the east edge in
# MY and R180. Columns 1 and 3 face east into the channel of their pair,
# columns 2 and 4 face west, and the check column 5 faces east to the logic.
set faces {east west east west east}
set wrong 0
foreach x $column_x face $faces {
  foreach inst [dict get $columns $x] {
    set orient [$inst getOrient]
    set pin_face [expr {$orient in {R0 MX} ? "west" : "east"}]
    if {$pin_face ne $face} {
      fault "[$inst getName] is $orient, its pins face $pin_face, planned $face"
      incr wrong
    }
  }
}
if {!$wrong} {
  pass "macro pins face their read channels in all five columns"
}

set keep_out [expr {[$block getDbUnitsPerMicron]}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMax] > [$mbox xMin] - $keep_out && [$box xMin] < [$mbox xMax] + $keep_out
        && [$box yMax] > [$mbox yMin] - $keep_out && [$box yMin] < [$mbox yMax] + $keep_out} {
      incr intruders
      if {$intruders <= 5} {
        fault "[$inst getName] lies within 1 um of [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fault "$intruders cells inside the macros' keep-out"
} else {
  pass "no cell within 1 um of a macro"
}

# Pins: every signal pin on the east edge, on M4 or M6, and on a top-level
# track in all four placements. South copies sit at y = 0 mod 192 nm and the
# mirrored north copies with their upper edge at 24 nm mod 192 nm, so a pin at
# y is on track in R0 and MY if y = 12 nm mod pitch, and in MX and R180 if
# 24 nm - y = 12 nm mod pitch.
set pitch [dict create M4 48 M6 64]
set offset 12
set pins 0
set off_edge 0
set off_track 0
set layers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if {[$box xMax] != $die_x1} {
        incr off_edge
        if {$off_edge <= 5} {
          fault "[$bterm getName] is not on the east edge"
        }
      }
      if {![dict exists $pitch $layer]} {
        fault "[$bterm getName] is on $layer, not M4 or M6"
        continue
      }
      set p [dict get $pitch $layer]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set south [expr {($y - $offset) % $p}]
      set north [expr {(24 - $y - $offset) % $p}]
      if {$south || $north} {
        incr off_track
        if {$off_track <= 5} {
          fault [format "%s at y %.3f um is off the %s track (south %d nm, north %d nm)" [$bterm getName] [um $y] $layer $south $north]
        }
      }
    }
  }
}
if {$pins == 0} {
  fault "no signal pins"
} elseif {!$off_edge && !$off_track} {
  pass "$pins signal pins on the east edge ([join [lmap {k v} $layers {list $k $v}] {, }]), on track in R0, MY, MX and R180"
}

# Scan: chains of at most MAX_CHAIN flops. Stitched chains are traced from
# each scan_in port; before stitching, the planned split is held instead.
# Every scan flop but the spares must be on a traced chain, so that a trace
# cut short by a cell it does not know fails instead of reading a short chain,
# and no spare may be.
# The scan flop whose SI a net reaches, through buffer trees, delay cells and
# inverters
proc chain_next {net} {
  set nets [list $net]
  for {set hop 0} {$hop < 8 && [llength $nets]} {incr hop} {
    set forward {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[string match BUF* $master] || [string match HB* $master] || [string match INV* $master]} {
          lappend forward [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $forward
  }
  return "NULL"
}

set chains 0
set longest 0
set traced 0
set spares_on_chains 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chains
  set length 0
  set seen {}
  set flop [chain_next [$bterm getNet]]
  while {$flop ne "NULL" && $flop ni $seen} {
    lappend seen $flop
    if {[is_spare $flop]} {
      incr spares_on_chains
    } else {
      incr length
    }
    set flop [chain_next [[$flop findITerm QN] getNet]]
  }
  if {$length > $longest} {
    set longest $length
  }
  incr traced $length
  if {$length > $::env(MAX_CHAIN)} {
    fault "chain from [$bterm getName] has $length flops, limit $::env(MAX_CHAIN)"
  }
}
if {$chains != $::env(PART_CHAINS)} {
  fault "$chains scan_in ports, planned $::env(PART_CHAINS)"
}
if {$spares_on_chains} {
  fault "$spares_on_chains spare flops are on a traced chain"
}
if {$longest > 0 && $traced != $scan_flops} {
  fault "[expr {$scan_flops - $traced}] of $scan_flops scan flops are on no traced chain ($chains chains, the longest $longest flops)"
} elseif {$longest > 0} {
  pass "$chains chains, the longest $longest flops (limit $::env(MAX_CHAIN)), $scan_flops scan flops, $spare_flops spare flops off the chains"
} elseif {$scan_flops > $::env(PART_CHAINS) * $::env(MAX_CHAIN)} {
  fault "$scan_flops scan flops do not fit $::env(PART_CHAINS) chains of $::env(MAX_CHAIN)"
} else {
  fault "no chain is stitched ($scan_flops scan flops)"
}

check_spares $block

# Routing layers: no signal pin and no setting above the top layer
set order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $order $::env(TOP_LAYER)]
foreach layer [dict keys $layers] {
  if {[lsearch $order $layer] > $top_index} {
    fault "signal pins on $layer, above $::env(TOP_LAYER)"
  }
}
if {[info exists ::env(FLOW_TOP_LAYER)] && $::env(FLOW_TOP_LAYER) ne $::env(TOP_LAYER)} {
  fault "the flow routes the partition up to $::env(FLOW_TOP_LAYER), the limit is $::env(TOP_LAYER)"
}

if {[llength $faults]} {
  puts "floorplan check: [llength $faults] misses"
  exit 1
}
puts "floorplan check: all targets held"
