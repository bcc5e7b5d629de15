# Clock insertion and skew at the port registers of one level, in one mode at one corner

foreach name {ODB SDC MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "FAIL  setting $name is not given"
    exit 1
  }
}
foreach file [list $::env(ODB) $::env(SDC)] {
  if {![file exists $file]} {
    puts "FAIL  $file does not exist"
    exit 1
  }
}

source flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
load_stage $::env(ODB) [list $corner]
set block [ord::get_db_block]

# Clocks are ideal before the tree is built
set stage [file rootname [file tail $::env(ODB)]]
set ::clock_tree_built [expr {$stage ni {2_floorplan 3_pdn 4_1_global 4_place}}]
if {[info exists ::env(CLOCK_TREE)]} {
  set ::clock_tree_built $::env(CLOCK_TREE)
}
read_constraints $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    puts "FAIL  $::env(SPEF) does not exist"
    exit 1
  }
  read_spef $::env(SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set clocking [expr {$::clock_tree_built ? "propagated clocks" : "ideal clocks"}]

# Registers and the cells that stop a search for them
proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]
}

proc is_stop {inst} {
  return [expr {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]}]
}

# The registers that a port reaches, or that reach a port, through logic alone
proc registers_at {net direction} {
  set found {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        dict set found [$inst getName] 1
      } elseif {![is_stop $inst]} {
        foreach other [$inst getITerms] {
          if {$direction eq "in" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend pending [$other getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Port registers of every port but the clocks and the scan enable
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_registers [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $name eq "scan_en"} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
  foreach inst [registers_at [$bterm getNet] $direction] {
    dict set port_registers $inst 1
  }
}

# A spare flop (plan, Spare cells) holds its clock pin on a tie cell until a
# metal change connects it, so no clock reaches it. Only such a flop may be
# unclocked: its name must be a spare flop's and its clock net's driver a tie.
proc tied_spare_flop {inst pin} {
  if {![regexp {^spare_\w+_flop$} [$inst getName]]} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 0
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# Insertion of every register, midway between its early and late arrival
set arrivals [dict create]
set tied_spares 0
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || [is_stop $inst]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 && [tied_spare_flop $inst $pin]} {
    incr tied_spares
    continue
  }
  if {[llength $clocks] != 1} {
    puts "FAIL  [get_full_name $pin] is clocked by [llength $clocks] clocks"
    exit 1
  }
  # An ideal clock reaches every register at once, though the timer still
  # gives its pins the arrival through the unbuilt net.
  if {![get_property $clocks is_propagated]} {
    dict lappend arrivals [get_full_name $clocks] [list [$inst getName] 0.0]
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    puts "FAIL  [get_full_name $pin] has no clock arrival"
    exit 1
  }
  dict lappend arrivals [get_full_name $clocks] [list [$inst getName] [expr {($early + $late) / 2.0}]]
}

# Each clock: the spread of its port registers, and the worst against the mean of all its registers
set misses 0
puts "$design, $mode mode, $corner corner: $clocking, parasitics $parasitics, $tied_spares spare flops with a tied clock left out"
dict for {clock entries} $arrivals {
  set all {}
  set at_ports {}
  foreach entry $entries {
    lassign $entry name arrival
    lappend all $arrival
    if {[dict exists $port_registers $name]} {
      lappend at_ports [list $arrival $name]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max(0.05 * $period, 30.0)}]
  if {![llength $at_ports]} {
    puts "FAIL  $clock: no port register among its [llength $all] registers"
    incr misses
    continue
  }
  set values [lmap entry $at_ports {lindex $entry 0}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set port_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offsets [lsort -real -decreasing -index 0 [lmap entry $at_ports {
    list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry
  }]]
  set worst [lindex $offsets 0 0]
  set line [format "%s: %d port registers of %d, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, worst %.1f ps from the mean of all (%.1f), bound %.1f ps" \
    $clock [llength $at_ports] [llength $all] $low $high $port_mean [expr {$high - $low}] $worst $mean $bound]
  if {$worst > $bound} {
    puts "FAIL  $line"
    foreach entry [lrange $offsets 0 4] {
      lassign $entry offset arrival name
      puts [format "      %s at %.1f ps, %.1f ps off" $name $arrival $offset]
    }
    incr misses
  } else {
    puts "PASS  $line"
  }
}
if {![dict size $arrivals]} {
  puts "FAIL  no clock reaches a register"
  exit 1
}
if {$misses} {
  puts "clock report $design $mode $corner: $misses clocks over the bound"
  exit 1
}
puts "clock report $design $mode $corner: every port register within the bound"
