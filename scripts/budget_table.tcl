# Worst flat slack through each partition port group, in every copy

if {![info exists ::env(OUT)]} {
  puts "FAIL  setting OUT is not given"
  exit 1
}
set out $::env(OUT)
file delete -force $out

source scripts/flat_setup.tcl

# Copies as the top's floorplan places them
set orientations {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}

proc fail {message} {
  puts "FAIL  $message"
  exit 1
}

# Port groups of a copy: {group {direction pins}}, the bit index dropped
proc port_groups {copy} {
  set directions [dict create]
  set members [dict create]
  set cell [get_cells -quiet $copy]
  if {$cell ne ""} {
    set prefix_length [string length $copy/]
    foreach pin [get_pins -quiet -of_objects $cell] {
      set group [regsub {\[\d+\]$} [string range [get_full_name $pin] $prefix_length end] ""]
      set direction [get_property $pin direction]
      if {[dict exists $directions $group] && [dict get $directions $group] ne $direction} {
        fail "$copy/$group has pins of both directions"
      }
      dict set directions $group $direction
      dict lappend members $group $pin
    }
  }
  return [dict map {group direction} $directions {list $direction [dict get $members $group]}]
}

set layout [dict create]
foreach copy $copies {
  set groups [port_groups $copy]
  if {![dict size $groups]} {
    fail "no pins of $copy in the flat netlist"
  }
  dict set layout $copy $groups
}
set first [lindex $copies 0]
set group_names [lsort [dict keys [dict get $layout $first]]]
foreach copy $copies {
  if {[lsort [dict keys [dict get $layout $copy]]] ne $group_names} {
    fail "$copy has other port groups than $first"
  }
  foreach group $group_names {
    lassign [dict get $layout $first $group] direction pins
    lassign [dict get $layout $copy $group] other_direction other_pins
    if {$other_direction ne $direction || [llength $other_pins] != [llength $pins]} {
      fail "$copy/$group has [llength $other_pins] $other_direction pins, $first/$group [llength $pins] $direction"
    }
  }
}

# Leaf pins loaded across the copy's edge: inside for an input, in the top
# for an output. Another copy's pin on the same top net is left out.
proc boundary_loads {copy pin direction} {
  if {$direction eq "input"} {
    set net [get_nets -quiet "$copy/[string range [get_full_name $pin] [string length $copy/] end]"]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} {
    fail "no net behind [get_full_name $pin]"
  }
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {![get_property $load is_hierarchical]} {
      lappend loads $load
    }
  }
  return $loads
}

# Leaf pins where a flat path crosses the copy's edge: the driver inside for
# an output, the loads inside for an input. The wire between the pin and the
# port counts to the spine.
proc edge_pins {copy pins direction} {
  set found [dict create]
  foreach pin $pins {
    set net [get_nets -quiet "$copy/[string range [get_full_name $pin] [string length $copy/] end]"]
    if {$net eq ""} {
      fail "no net inside [get_full_name $pin]"
    }
    set wanted [expr {$direction eq "input" ? "input" : "output"}]
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq $wanted} {
        dict set found [get_full_name $leaf] $leaf
      }
    }
  }
  return $found
}

# The copy's clock reference, as the partition's SDC counts its port delays:
# the clock arrival at the copy's pin plus the partition's own mean insertion
# from its pin (written with its views), late at SS for setup and early at FF
# for hold
proc read_insertion {corner side} {
  set file $::env(PART_VIEWS)/egs_part_${corner}_insertion.txt
  if {![file exists $file]} {
    fail "$file does not exist"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {^core_clk late (\S+) early (\S+)\s*$} $text -> late early]
      || ![string is double -strict $late] || ![string is double -strict $early]} {
    fail "$file is not understood: [string trim $text]"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

# The flat netlist has no leaf pin at the copy's edge, so the clock pin's
# arrival is read at the first cell inside, whose wire from the edge (a few
# ps) the partition's own insertion also counts.
proc copy_reference {copy} {
  set net [get_nets -quiet $copy/core_clk]
  if {$net eq ""} {
    fail "no core_clk net inside $copy"
  }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if {![get_property $pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1} {
    fail "$copy/core_clk reaches [llength $loads] cells inside, expected the tree's root alone"
  }
  set pin [lindex $loads 0]
  sta::worst_slack_cmd max
  return [list [get_full_name $pin] \
    [expr {[clock_arrival $pin ss max] + [read_insertion ss max]}] \
    [expr {[clock_arrival $pin ff min] + [read_insertion ff min]}]]
}

proc clock_arrival {pin corner side} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock (?:prop|ideal)\)} [$path tag] -> path_corner]
        && $path_corner eq $corner} {
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || ($side eq "max" ? $arrival > $found : $arrival < $found)} {
        set found $arrival
      }
    }
  }
  $paths finish
  if {$found eq ""} {
    fail "no $corner clock arrival at [get_full_name $pin]"
  }
  return $found
}

proc timed_slack {value} {
  if {$value eq "INF" || $value eq "-INF"} {
    return 0
  }
  if {![string is double -strict $value]} {
    fail "unparsed slack '$value'"
  }
  return 1
}

# What a group's loads see: a clock, a constant from case analysis, or data.
# Bits none of whose loads has a timed path, at any corner, are listed.
proc classify {copy direction pins} {
  set kinds {}
  set untimed {}
  foreach pin $pins {
    set timed 0
    foreach load [boundary_loads $copy $pin $direction] {
      if {[sta::is_clock $load]} {
        lappend kinds clock
      } elseif {[set value [sta::pin_sim_logic_value $load]] in {0 1}} {
        lappend kinds "held at $value"
      } else {
        lappend kinds data
      }
      if {[timed_slack [get_property $load slack_max]] || [timed_slack [get_property $load slack_min]]} {
        set timed 1
      }
    }
    if {!$timed} {
      lappend untimed [string range [get_full_name $pin] [string length $copy/] end]
    }
  }
  set kinds [lsort -unique $kinds]
  return [list [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "data"}] $untimed]
}

# Worst path through the pins as {slack startpoint endpoint edge_pin arrival},
# empty where none is constrained. The arrival is the path's own at the leaf
# pin where it crosses the copy's edge.
proc worst_path {pins delay corner edges} {
  set ends [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1 \
    -endpoint_path_count 1]
  set worst {}
  set worst_end ""
  foreach end $ends {
    if {[$end is_unconstrained]} {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {![string is double -strict $slack]} {
      fail "unparsed slack '$slack' through [get_full_name [lindex $pins 0]]"
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
      set worst_end $end
    }
  }
  if {$worst_end ne ""} {
    lappend worst {*}[edge_arrival $worst_end $delay $corner $edges]
  }
  return $worst
}

# The path's arrival at its edge pin. The path reports no arrival before its
# end, so the pin's own paths give it: those of the same corner and launching
# clock pin, the worst slack of them being this path's.
proc edge_arrival {end delay corner edges} {
  set path [$end path]
  set crossing ""
  foreach pin [$path pins] {
    if {[dict exists $edges [get_full_name $pin]]} {
      set crossing $pin
    }
  }
  if {$crossing eq ""} {
    fail "the worst $delay path to [get_full_name [$end pin]] crosses none of its copy's edge pins"
  }
  set launch [expr {[regexp {crpr_pin (\S+)} [$path tag] -> name] ? $name : ""}]
  get_property $crossing slack_$delay
  set found {}
  foreach edge {rise fall} {
    set paths [[lindex [$crossing vertices] 0] path_iterator $edge $delay]
    while {[$paths has_next]} {
      set candidate [$paths next]
      set tag [$candidate tag]
      if {![regexp {^\S+ (\S+) } $tag -> path_corner] || $path_corner ne $corner || [string match "*Filter*" $tag]
          || ($launch ne "" && [string first "crpr_pin $launch " "$tag "] < 0)} {
        continue
      }
      set slack [sta::time_sta_ui [$candidate slack]]
      if {[string is double -strict $slack] && ($found eq "" || $slack < [lindex $found 0])} {
        set found [list $slack [sta::time_sta_ui [$candidate arrival]]]
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    fail "no $corner arrival at [get_full_name $crossing] for the worst $delay path to [get_full_name [$end pin]]"
  }
  return [list [get_full_name $crossing] [lindex $found 1]]
}

proc csv_field {value} {
  if {[regexp {[,"\s]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

# Each copy's clock reference
set references [dict create]
foreach copy $copies {
  lassign [copy_reference $copy] pin late early
  dict set references $copy [dict create ss $late ff $early]
  puts [format "clock reference %s: %s plus the mean insertion, late %.1f ps at SS, early %.1f ps at FF" \
    $copy $pin $late $early]
}

# Each group and copy: setup at SS, hold at FF, each with the arrival at the
# copy's edge after the copy's clock reference
set rows {}
puts "Port groups of egs_part, $mode mode, worst flat slack (ps): setup at SS, hold at FF"
puts [format "%-18s %-6s %-8s %-5s %13s %13s  %s" group direction copy orient setup hold note]
foreach direction {input output} {
  foreach group $group_names {
    if {[lindex [dict get $layout $first $group] 0] ne $direction} {
      continue
    }
    foreach copy $copies {
      set pins [lindex [dict get $layout $copy $group] 1]
      if {![llength $pins]} {
        fail "no pins of $copy/$group"
      }
      lassign [classify $copy $direction $pins] kind untimed
      set setup [list "not timed" "" "" "" ""]
      set hold [list "not timed" "" "" "" ""]
      set note ""
      switch -glob -- $kind {
        clock {
          set note "clock pin, its delay is clock latency and not a data path"
        }
        held* {
          set note "$kind by case analysis"
        }
        default {
          set edges [edge_pins $copy $pins $direction]
          foreach check {setup hold} delay {max min} corner {ss ff} {
            set worst [worst_path $pins $delay $corner $edges]
            if {$worst eq ""} {
              set $check [list unconstrained "" "" "" ""]
            } else {
              lassign $worst slack start end edge arrival
              set $check [list [format %.1f $slack] $start $end $edge \
                [format %.1f [expr {$arrival - [dict get $references $copy $corner]}]]]
            }
          }
        }
      }
      set orientation [dict get $orientations $copy]
      if {$note ne ""} {
        set untimed {}
      } elseif {[llength $untimed]} {
        set note "[llength $untimed] of [llength $pins] bits without a timed path"
      }
      lappend rows [list $group [expr {$direction eq "input" ? "in" : "out"}] $mode $copy $orientation \
        [llength $pins] {*}$setup {*}$hold {*}[lmap corner {ss ff} {format %.1f [dict get $references $copy $corner]}] \
        [join $untimed " "] $note]
      puts [format "%-18s %-6s %-8s %-5s %13s %13s  %s" $group $direction $copy $orientation [lindex $setup 0] \
        [lindex $hold 0] $note]
    }
  }
}

if {$parasitic_miss ne ""} {
  fail "$parasitic_miss, so $out is not written"
}

set channel [open $out.partial w]
puts $channel [join {group direction mode copy orientation bits setup_ss_ps setup_startpoint setup_endpoint setup_edge_pin
  setup_edge_ps hold_ff_ps hold_startpoint hold_endpoint hold_edge_pin hold_edge_ps reference_ss_ps reference_ff_ps
  untimed_bits note} ,]
foreach row $rows {
  puts $channel [join [lmap field $row {csv_field $field}] ,]
}
close $channel
file rename -force $out.partial $out
puts "budget table $mode: [llength $rows] rows in $out"
