# Scan flops and chains, by odb

source flow/spares.tcl

# Each plain flop becomes the scan flop of the same size and flavour. SDFH has
# only QN, like the DFFHQN that synthesis maps to, so the data polarity holds.
# The kit's swap refuses masters with different pins, so the scan flop is a
# new instance that takes over the flop's nets and then its name.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFF\w*|DHL\w*|DLL\w*|SDF\w*)_ASAP7_75t_(\w+)$} $master_name -> cell tag]} {
      continue
    }
    if {![regexp {^DFFHQNx(\d)$} $cell -> size]} {
      if {![string match SDF* $cell]} {
        lappend refused "[$inst getName] ($master_name)"
      }
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$tag]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {CLK D QN} {
      [$scan_inst findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
  if {[llength $refused]} {
    utl::error FLW 10 "[llength $refused] flops have no scan twin: [join [lrange $refused 0 9] {, }]"
  }
  puts "Swapped $swapped flops to scan flops"
  return $swapped
}

# The clock port that a clock pin hangs from, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Chains follow a serpentine through horizontal bands of the placement, so
# each chain is one compact stretch of it. The ports are named by bit.
proc stitch_scan_chains {clock_port chain_bits {keep_off_end {}}} {
  set block [ord::get_db_block]
  set band [dbu 10.0]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} {
      continue
    }
    if {[clock_source [$inst findITerm CLK]] ne $clock_port} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set count [llength $flops]
  set chains [llength $chain_bits]
  if {$count == 0} {
    utl::error FLW 11 "no scan flops on $clock_port"
  }

  set first 0
  set lengths {}
  foreach bit $chain_bits {
    set length [expr {($count - $first) / $chains}]
    incr chains -1
    set chain [lrange $flops $first [expr {$first + $length - 1}]]
    incr first $length

    # A chain must not end on a first synchronizer stage
    set last [lindex $chain end 2]
    foreach pattern $keep_off_end {
      if {[string match $pattern $last]} {
        set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
        break
      }
    }

    set previous [scan_port_net "scan_in\[$bit\]"]
    foreach entry $chain {
      set inst [lindex $entry 3]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_port [$block findBTerm "scan_out\[$bit\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous
    remove_dead_ties $old_net
    lappend lengths $length
  }
  puts "Stitched $count flops on $clock_port into chains of [join $lengths {, }]"
  return $lengths
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 12 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# A tie cell that drove only a scan output is left without load, often
# through a buffer that synthesis put before the port. Both go, back to the
# tie, so that no dangling net keeps the port's name.
proc remove_dead_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      remove_dead_ties $input
    } else {
      return
    }
  }
  odb::dbNet_destroy $net
}
