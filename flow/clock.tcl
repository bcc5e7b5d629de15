# Clock tree helpers of both levels

# SRAM clock pins on the register tree
# The tree builder would put the SRAMs on a macro tree of their own, with the
# clock gates, clocked well apart from the flops around them. So each SRAM
# clock pin is taken off the clock net before the tree is built, and a flop
# stands in its place to give it a leaf there. After the tree the stand-in
# goes, and the SRAM gets a buffer of its own beside its pin, fed from the
# net that feeds that leaf's buffer. The SRAM is then one buffer from the
# same branch as its neighbours, and its 25 fF pin slows no flop's leaf.
proc place_stand_in_sinks {clock_net flop} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $flop]
  set stand_ins {}
  foreach inst [sram_instances] {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} {
      utl::error FLW 71 "[$inst getName] is not clocked by [$clock_net getName]"
    }
    set stand_in [odb::dbInst_create $block $master clock_stand_in_[expr {[llength $stand_ins] / 2}]]
    lassign [$pin getAvgXY] found x y
    $stand_in setLocation $x $y
    $stand_in setPlacementStatus PLACED
    [$stand_in findITerm CLK] connect $clock_net
    $pin disconnect
    lappend stand_ins $stand_in $pin
  }
  return $stand_ins
}

proc replace_stand_in_sinks {stand_ins buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set count 0
  foreach {stand_in pin} $stand_ins {
    set leaf [[[$stand_in findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL" || ![regexp {^BUF} [[[$leaf getInst] getMaster] getName]]} {
      utl::error FLW 72 "the stand-in for [[$pin getInst] getName] got no leaf buffer"
    }
    set branch [[[$leaf getInst] findITerm A] getNet]
    odb::dbInst_destroy $stand_in
    set inst [odb::dbInst_create $block $master clkbuf_sram_$count]
    lassign [$pin getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$inst findITerm A] connect $branch
    [$inst findITerm Y] connect $net
    $pin connect $net
    puts "[[$pin getInst] getName] clocked by clkbuf_sram_$count from [$branch getName]"
    incr count
  }
}

# An SRAM whose clock still arrives after the registers' mean at SS moves its
# buffer one branch up the tree, up to three times, because the south tier's
# clock pins lie far from the flops and their wire would make them late.
proc raise_late_sram_clocks {clock} {
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {1e12 * [dict get $means ss]}]
    set moved 0
    foreach inst [sram_instances] {
      set pin [$inst findITerm clk]
      set arrival [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/clk] arrival_max_rise]
      set buffer [[[$pin getNet] getFirstOutput] getInst]
      set branch [[$buffer findITerm A] getNet]
      set driver [$branch getFirstOutput]
      if {$arrival <= $mean || $driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
      incr moved
    }
    puts [format "round %d: mean %.1f ps, %d SRAM clocks moved up" $round $mean $moved]
    if {!$moved} {
      break
    }
  }
  estimate_parasitics -placement
}

# Gated branches against the ungated tree
# The tree builder balances the branches behind the clock gates only
# coarsely against the ungated registers, and here they come out 30 to 60 ps
# early, which the E10 accumulate (launched ungated, captured behind a set
# gate) and the port registers pay for. Each gate whose registers are on
# average more than 10 ps ahead of the ungated ones gets one more buffer in
# front of its clock pin, for up to eight rounds.
proc balance_gated_branches {clock buffer} {
  set block [ord::get_db_block]
  for {set round 0} {$round < 8} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set groups {}
    dict for {pin corners} $pins {
      dict lappend groups [clock_gate_of [sta::sta_to_db_pin $pin]] [expr {1e12 * [dict get $corners ss]}]
    }
    if {![dict exists $groups ""]} {
      return
    }
    set ungated [tcl::mathop::/ [tcl::mathop::+ {*}[dict get $groups ""]] [llength [dict get $groups ""]]]
    set moved 0
    dict for {gate times} $groups {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$gate eq "" || $mean > $ungated - 10} {
        continue
      }
      set pin [[$block findInst $gate] findITerm CLK]
      set inst [$pin getInst]
      lassign [$inst getLocation] x y
      insert_buffer -net [[$pin getNet] getName] -load_pins [list [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]] \
        -buffer_cell $buffer -location [list [microns $x] [microns $y]] -buffer_name clkdelay_[$inst getId]_$round
      incr moved
    }
    puts [format "round %d: ungated mean %.1f ps at SS, %d gates delayed" $round $ungated $moved]
    if {!$moved} {
      return
    }
    estimate_parasitics -placement
  }
}

# Long clock wires to single sinks
# The specification limits the slew at every clock pin to 60 ps at TT. The
# tree builder can leave a register on a branch net far from its driver:
# in run clean-5 the lane's u_lane.last_e8 hung 81 um from the driver of a
# six-sink net of the input gate's branch and read 61.2 ps at TT in sign-off,
# 70.7 ps at SS with the placement estimate, where the next clock pin read
# 40 ps. Each register clock pin over LIMIT ps at SS here gets a buffer of its
# own half way along its wire, fed from the same net.
proc split_long_clock_wires {limit buffer} {
  set split 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getAvgXY] ok x0 y0
    lassign [$iterm getAvgXY] ok x1 y1
    set inst [$iterm getInst]
    puts [format "clock pin %s: %.1f ps at SS, %.1f um from its driver %s" [get_full_name $pin] \
      $slew [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}] [[$driver getInst] getName]]
    insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $buffer \
      -location [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]] \
      -buffer_name clockwire_[$inst getId]
    incr split
  }
  puts "long clock wires: $split register clock pins over $limit ps at SS given a buffer half way"
  if {$split} {
    estimate_parasitics -placement
  }
}

# Port registers against the mean
# The port budgets count from the registers' mean arrival, and sign-off
# holds each port register within 5% of the period of it. A port register
# more than LIMIT ps ahead of the mean at SS gets one buffer in front of its
# clock pin a round, for up to three rounds (run part-8 had one rd_row
# register 55.6 ps early). The port list holds the timer's names, which
# escape the brackets of flattened names, so registers are matched by those.
proc delay_early_port_registers {clock limit buffer} {
  set registers [port_registers]
  for {set round 0} {$round < 3} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {1e12 * [dict get $means ss]}]
    set moved 0
    dict for {pin corners} $pins {
      set arrival [expr {1e12 * [dict get $corners ss]}]
      if {$arrival > $mean - $limit || ![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] -buffer_cell $buffer \
        -location [list [microns $x] [microns $y]] -buffer_name portdelay_[$inst getId]_$round
      incr moved
    }
    puts [format "port registers, round %d: mean %.1f ps at SS, %d registers delayed" $round $mean $moved]
    if {!$moved} {
      return
    }
    estimate_parasitics -placement
  }
}

# Late port registers
# Port budgets count from the mean clock arrival, and sign-off holds each
# port register within 5% of the period of it. The tree builder can hang a
# leaf buffer far from its branch driver, which clocks that leaf's registers
# late, and a delay buffer can only make a register later still. So a port
# register more than LIMIT ps after the mean at SS moves to the nearest other
# leaf net behind the same clock gate that clocks a register within RADIUS um
# of it within LIMIT ps of the mean, for up to three rounds. A register
# moves once, and a leaf net takes registers only while it clocks fewer than
# the largest number that the tree builder gave any leaf net, so that the
# moves cannot load one leaf beyond the builder's own sizing and its slew.
proc hasten_late_port_registers {clock limit radius} {
  set registers [port_registers]
  set reach [expr {$radius * 1000}]
  set most ""
  set moved_once {}
  for {set round 0} {$round < 3} {incr round} {
    lassign [::clock_arrival::measure $clock] name pins means
    set mean [expr {1e12 * [dict get $means ss]}]
    # Each leaf net's register clock pins, with their places and arrivals
    set leaves {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL" || ![regexp {^(CLK|clk)$} [[$iterm getMTerm] getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      dict lappend leaves [[$iterm getNet] getName] [list $x $y [expr {1e12 * [dict get $corners ss]}]]
    }
    if {$most eq ""} {
      set most 0
      dict for {leaf sinks} $leaves {
        set most [expr {max($most, [llength $sinks])}]
      }
    }
    set taken {}
    set moved 0
    dict for {pin corners} $pins {
      set arrival [expr {1e12 * [dict get $corners ss]}]
      if {$arrival <= $mean + $limit || ![dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
        continue
      }
      if {[dict exists $moved_once [get_full_name $pin]]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set gate [clock_gate_of $iterm]
      lassign [$iterm getAvgXY] ok x y
      # Nearest register of every other leaf net clocked within the window
      set candidates {}
      dict for {other sinks} $leaves {
        if {$other eq [$net getName]} {
          continue
        }
        set nearest ""
        foreach sink $sinks {
          lassign $sink sx sy sarrival
          set distance [expr {abs($sx - $x) + abs($sy - $y)}]
          if {$distance <= $reach && abs($sarrival - $mean) <= $limit
              && ($nearest eq "" || $distance < [lindex $nearest 0])} {
            set nearest [list $distance $other $sarrival]
          }
        }
        if {$nearest ne ""} {
          lappend candidates $nearest
        }
      }
      set target ""
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance other sarrival
        set other_net [[ord::get_db_block] findNet $other]
        set sink ""
        foreach other_iterm [$other_net getITerms] {
          if {[$other_iterm isInputSignal]} {
            set sink $other_iterm
            break
          }
        }
        set load [expr {[llength [dict get $leaves $other]] + ([dict exists $taken $other] ? [dict get $taken $other] : 0)}]
        if {$sink ne "" && [clock_gate_of $sink] eq $gate && $load < $most} {
          set target $candidate
          break
        }
      }
      if {$target eq ""} {
        puts [format "late port register %s: %.1f ps at SS, no leaf within %d um clocks near the mean with fewer than %d registers" \
          [get_full_name $pin] $arrival $radius $most]
        continue
      }
      lassign $target distance other sarrival
      puts [format "late port register %s: %.1f ps at SS against a mean of %.1f ps, moved from %s to %s (%.1f um, its register %.1f ps)"         [get_full_name $pin] $arrival $mean [$net getName] $other [expr {$distance / 1000.0}] $sarrival]
      $iterm disconnect
      $iterm connect [[ord::get_db_block] findNet $other]
      dict incr taken $other
      dict set moved_once [get_full_name $pin] 1
      incr moved
    }
    puts [format "late port registers, round %d: mean %.1f ps at SS, %d registers moved, at most %d registers a leaf net" \
      $round $mean $moved $most]
    if {!$moved} {
      return
    }
    estimate_parasitics -placement
  }
}

# The clock gate that a register clock pin hangs behind, through buffers, or
# "" for the ungated tree
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The buffers from a clock port to the first net that branches, with their
# places, as lines of text
proc clock_trunk {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set lines [list "$port trunk, from the port to the first branch (um)"]
  for {set depth 0} {$depth < 32} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      lappend lines "[$net getName] branches to [llength $loads] loads"
      break
    }
    set inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] x y
    lappend lines [format "%-32s %-22s %8.1f %8.1f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      break
    }
    set net [$output getNet]
  }
  return [join $lines \n]
}

# The mean insertion at the registers (SS) against its target
proc check_insertion {clock target_ps} {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [expr {1e12 * [dict get $means ss]}]
  if {$mean > $target_ps} {
    utl::error FLW 73 [format "%s: mean insertion %.1f ps at SS, over its target of %d ps" $clock $mean $target_ps]
  }
  puts [format "%s: mean insertion %.1f ps at SS, target %d ps" $clock $mean $target_ps]
}
