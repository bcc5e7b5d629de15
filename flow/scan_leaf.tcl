# Scan chains restitched by clock leaf, once the tree is built
#
# The chains are first cut from a rough placement (flow/global_place.tcl),
# before any clock buffer exists. After the partition's tree of run clean-2,
# 2,513 of the 3,669 flop-to-flop scan links joined flops on different leaf
# buffers, and hold repair put a buffer on 1,562 of them; of the 1,156 links
# inside one leaf, 4 needed one. This step orders the scan flops leaf by leaf
# (each leaf's flops by nearest neighbour, the leaves by nearest centroid),
# cuts the order into the same number of chains with the same lengths, and
# reconnects each chain between the nets that its scan ports feed and are
# fed by, through the port buffers. Buffers left without a load are removed.

source flow/scan.tcl

# The net that a scan input port feeds to its chain's first scan input,
# through the port's buffer
proc chain_head_net {bit} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$bit\]"]
  if {$port eq "NULL"} {
    utl::error FLW 115 "no port scan_in\[$bit\]"
  }
  set net [$port getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 116 "scan_in\[$bit\]: net [$net getName] has [llength $loads] loads, not one"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SI"} {
      return $net
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 117 "scan_in\[$bit\] reaches [$inst getName] before any scan input"
    }
    set net [[$inst findITerm Y] getNet]
  }
  utl::error FLW 118 "scan_in\[$bit\]: no scan input within 8 buffers"
}

# The input pin or port at the end of a chain that takes the last flop's
# output: the scan output port's buffer, or the port itself
proc chain_tail_sink {bit} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$bit\]"]
  if {$port eq "NULL"} {
    utl::error FLW 119 "no port scan_out\[$bit\]"
  }
  set net [$port getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        return [$inst findITerm A]
      }
      return $port
    }
  }
  return $port
}

# Removes buffers whose output no longer drives anything, back along their
# inputs
proc remove_unloaded_buffers {nets} {
  set block [ord::get_db_block]
  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set removed 0
  while {[llength $names]} {
    set next {}
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      set driver ""
      set loaded 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          set loaded 1
        }
      }
      if {$loaded || $driver eq ""} {
        continue
      }
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master] && ![string match HB* $master]} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next [$input getName]
      }
    }
    set names $next
  }
  return $removed
}

# Nearest-neighbour order of items {x y ...}, from the one nearest to
# (from_x, from_y)
proc nearest_order {items from_x from_y} {
  set order {}
  set x $from_x
  set y $from_y
  while {[llength $items]} {
    set best -1
    set best_distance 0
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item x y
  }
  return $order
}

proc restitch_scan_chains_by_leaf {clock_port chain_bits} {
  set block [ord::get_db_block]

  # Scan flops of the clock, by the net on their clock pin
  array set leaf_flops {}
  set count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[clock_source $clock_pin] ne $clock_port} {
      continue
    }
    set leaf [[$clock_pin getNet] getName]
    lassign [$inst getLocation] x y
    lappend leaf_flops($leaf) [list $x $y $inst]
    incr count
  }
  set chains [llength $chain_bits]
  if {$count == 0} {
    utl::error FLW 120 "no scan flops on $clock_port"
  }

  # Ends of the chains as they stand
  set heads {}
  set tails {}
  foreach bit $chain_bits {
    lappend heads [chain_head_net $bit]
    lappend tails [chain_tail_sink $bit]
  }

  # Leaves by nearest centroid from the lower left, flops by nearest neighbour
  set leaves {}
  foreach leaf [lsort [array names leaf_flops]] {
    set sum_x 0
    set sum_y 0
    foreach flop $leaf_flops($leaf) {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    set size [llength $leaf_flops($leaf)]
    lappend leaves [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $leaf]
  }
  set order {}
  set x 0
  set y 0
  foreach leaf [nearest_order $leaves 0 0] {
    foreach flop [nearest_order $leaf_flops([lindex $leaf 2]) $x $y] {
      lappend order [lindex $flop 2]
      lassign $flop x y
    }
  }

  # Cut and connect. Every scan input leaves its old net first.
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      lappend old_nets $net
      $si disconnect
    }
  }
  set first 0
  set lengths {}
  set links 0
  set same_leaf 0
  foreach bit $chain_bits head $heads tail $tails {
    set length [expr {($count - $first) / $chains}]
    incr chains -1
    set chain [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length
    set previous $head
    set previous_leaf ""
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$previous_leaf ne ""} {
        incr links
        if {$leaf eq $previous_leaf} {
          incr same_leaf
        }
      }
      set previous [[$inst findITerm QN] getNet]
      set previous_leaf $leaf
    }
    set old_tail [$tail getNet]
    if {$old_tail ne "NULL"} {
      lappend old_nets $old_tail
      $tail disconnect
    }
    $tail connect $previous
    lappend lengths $length
  }
  set removed [remove_unloaded_buffers $old_nets]
  puts [format "Restitched %d flops on %s by clock leaf (%d leaves) into chains of %s: %d of %d links inside one leaf, %d unloaded buffers removed" \
    $count $clock_port [llength $leaves] [join $lengths {, }] $same_leaf $links $removed]
  return $lengths
}
