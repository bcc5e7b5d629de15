# Spare cells, in clusters from flow/spare_cells.txt

set spare_prefix spare_
set spare_table flow/spare_cells.txt

proc is_spare {inst} {
  global spare_prefix
  return [string match $spare_prefix* [$inst getName]]
}

# The table for one level: width (um), mix {role cell tie ...} and clusters
# {name region x y ...}. A line that does not parse is an error.
proc read_spare_plan {level} {
  global spare_table
  if {![file exists $spare_table]} {
    error "spare table $spare_table does not exist"
  }
  set channel [open $spare_table]
  set lines [split [read $channel] \n]
  close $channel
  set width ""
  set mix {}
  set clusters {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      width {
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
          error "$spare_table line $number: $line"
        }
        set width [lindex $fields 1]
      }
      mix {
        if {[llength $fields] != 4 || [lindex $fields 3] ni {low high -}} {
          error "$spare_table line $number: $line"
        }
        lappend mix [lrange $fields 1 3]
      }
      cluster {
        lassign $fields key cluster_level name region x y
        if {[llength $fields] != 6 || ![string is double -strict $x] || ![string is double -strict $y]} {
          error "$spare_table line $number: $line"
        }
        if {$cluster_level eq $level} {
          lappend clusters [list $name $region $x $y]
        }
      }
      default {
        error "$spare_table line $number: $line"
      }
    }
  }
  if {$width eq "" || ![llength $mix] || ![llength $clusters]} {
    error "$spare_table gives no width, mix or cluster for $level"
  }
  return [dict create width $width mix $mix clusters $clusters]
}

# Taps, macros and other fixed cells but the spares, and placement
# blockages, as boxes
proc spare_obstacles {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [is_spare $inst] || [[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc spare_row_at {block x y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Sites of one cluster: {role cell x y orient} in database units. Cells go
# left to right from the corner, on the site grid of its row, past any
# obstacle, and into the row above once the row holds the width. The same
# table and obstacles give the same sites in every stage.
proc spare_cluster_sites {block plan cluster obstacles} {
  lassign $cluster name region x y
  set units [$block getDbUnitsPerMicron]
  set corner_x [expr {round($x * $units)}]
  set corner_y [expr {round($y * $units)}]
  set width [expr {round([dict get $plan width] * $units)}]
  set db [ord::get_db]

  set row [spare_row_at $block $corner_x $corner_y]
  if {$row eq ""} {
    error "cluster $name at ($x, $y) um is on no row"
  }
  set sites {}
  set start ""
  foreach entry [dict get $plan mix] {
    lassign $entry role cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "cluster $name: no cell $cell"
    }
    set cell_width [$master getWidth]
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    if {$start eq ""} {
      set start [expr {[$box xMin] + ($corner_x - [$box xMin]) / $step * $step}]
      set position $start
    } elseif {$position + $cell_width > $start + $width} {
      set row [spare_row_at $block $start [$box yMax]]
      if {$row eq ""} {
        error "cluster $name: no row above y [expr {[$box yMin] / double($units)}] um"
      }
      set box [$row getBBox]
      set start [expr {[$box xMin] + ($start - [$box xMin]) / $step * $step}]
      set position $start
    }
    set row_y [$box yMin]
    set row_top [$box yMax]
    set moved 1
    while {$moved} {
      set moved 0
      foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$position < $x1 && $x0 < $position + $cell_width && $row_y < $y1 && $y0 < $row_top} {
          set position [expr {[$box xMin] + ($x1 - [$box xMin] + $step - 1) / $step * $step}]
          set moved 1
        }
      }
    }
    if {$position + $cell_width > [$box xMax]} {
      error "cluster $name: $role runs past the end of its row"
    }
    lappend sites [list $role $cell $position $row_y [$row getOrient]]
    set position [expr {$position + $cell_width}]
  }
  return $sites
}

# Spares of the current block, each fixed on its site with its inputs on the
# cluster's tie cells and its output open. Gates and ties are kept by
# dont-touch. The flops are not, because a dont-touch flop stops the clock
# tree builder, and their fixed placement keeps them where they are.
proc insert_spare_cells {} {
  global spare_prefix
  set block [ord::get_db_block]
  set level [$block getName]
  if {[catch {read_spare_plan $level} plan]} {
    utl::error FLW 130 $plan
  }
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set obstacles [spare_obstacles $block]

  set taken {}
  set kept {}
  set total_area 0.0
  set spares 0
  set tie_cells 0
  set lines [list [format "%-16s %-14s %8s %8s %6s %9s" cluster region x y cells "area um2"]]
  foreach cluster [dict get $plan clusters] {
    lassign $cluster name region
    if {[catch {spare_cluster_sites $block $plan $cluster $obstacles} sites]} {
      utl::error FLW 131 $sites
    }

    # Tie nets
    set ties [dict create]
    foreach level_name {low high} {
      dict set ties $level_name [odb::dbNet_create $block $spare_prefix${name}_$level_name]
    }

    set area 0.0
    lappend kept {*}[dict values $ties]
    foreach site $sites entry [dict get $plan mix] {
      lassign $site role cell x y orient
      set tie [lindex $entry 2]
      set master [$db findMaster $cell]
      foreach box $taken {
        lassign $box x0 y0 x1 y1 other
        if {$x < $x1 && $x0 < $x + [$master getWidth] && $y < $y1 && $y0 < $y + [$master getHeight]} {
          utl::error FLW 132 "cluster $name overlaps cluster $other"
        }
      }
      set inst [odb::dbInst_create $block $master $spare_prefix${name}_$role]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {[string match TIELO* $cell]} {
        [$inst findITerm L] connect [dict get $ties low]
        incr tie_cells
      } elseif {[string match TIEHI* $cell]} {
        [$inst findITerm H] connect [dict get $ties high]
        incr tie_cells
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $ties $tie]
          }
        }
        incr spares
      }
      if {![string match SDF* $cell]} {
        lappend kept $inst
      }
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
    }
    foreach site $sites {
      lassign $site role cell x y
      set master [$db findMaster $cell]
      lappend taken [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}] $name]
    }
    set total_area [expr {$total_area + $area}]
    lassign [lindex $sites 0] role cell x y
    lappend lines [format "%-16s %-14s %8.3f %8.3f %6d %9.3f" $name $region \
      [expr {$x / double($units)}] [expr {$y / double($units)}] [llength $sites] $area]
  }
  lappend lines [format "%-16s %-14s %8s %8s %6d %9.3f" total "" "" "" [expr {$spares + $tie_cells}] $total_area]

  # Supplies first, since a dont-touch cell takes no new connection
  global_connect
  foreach object $kept {
    $object setDoNotTouch 1
  }
  write_report spare_cells.txt [join $lines \n]
  puts [join $lines \n]
  utl::info FLW 133 [format "%d spare cells and their tie cells in %d clusters, %.2f um2" \
    $spares [llength [dict get $plan clusters]] $total_area]
}
