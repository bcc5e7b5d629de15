# Flat timing set-up: both levels' netlists, parasitics and the top's constraints of the mode

foreach name {TOP_NETLIST PART_NETLIST MODE FLOW_HOME VT_FLAVOURS FLAT_WORK} {
  if {![info exists ::env($name)]} {
    puts "FAIL  setting $name is not given"
    exit 1
  }
}
set mode $::env(MODE)
# SDC_DIR names a folder of delivered constraints, the hand-off's
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "flow/sdc"}]
set sdc $sdc_dir/egs_top_$mode.sdc

# Where the corners chose different reference registers, the hand-off
# delivers one SDC a corner, and a session reads CORNER alone.
if {![file exists $sdc] && [file exists $sdc_dir/egs_top_${mode}_ss.sdc]} {
  if {![info exists ::env(CORNER)]} {
    puts "FAIL  $sdc_dir holds the top's constraints by corner: set CORNER"
    exit 1
  }
  set sdc $sdc_dir/egs_top_${mode}_$::env(CORNER).sdc
}
# One corner alone where CORNER is given, as for a delivered SDC of one corner
set corners [expr {[info exists ::env(CORNER)] ? [list $::env(CORNER)] : {ss ff}}]
if {[llength $corners] != 1 && [llength $corners] != 2 || [lindex $corners 0] ni {ss ff}} {
  puts "FAIL  corner [join $corners] is not ss or ff"
  exit 1
}
set spef_top [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set spef_part [expr {[info exists ::env(PART_SPEF)] ? $::env(PART_SPEF) : ""}]
set files [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $sdc]
if {$spef_top ne "" || $spef_part ne ""} {
  foreach corner $corners {
    lappend files ${spef_top}_$corner.spef ${spef_part}_$corner.spef
  }
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL  $file does not exist"
    exit 1
  }
}

source flow/kit.tcl
suppress_msg 1212 1140

source scripts/ungated_liberty.tcl

# Libraries, netlists and parasitics, setup and hold at SS and FF
define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [cell_libs [string toupper $corner]] $sram_libs] {
    if {[string match *_SEQ_* [file tail $file]]} {
      set file [ungated_copy $file $::env(FLAT_WORK)/liberty]
    }
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design egs_top]} {
  puts "FAIL  the top does not link with the partition's netlist"
  exit 1
}
set copies {u_part0 u_part1 u_part2 u_part3}
set parasitic_miss ""
if {$spef_top ne ""} {
  # This OpenSTA keeps only the last read_spef of a corner (with the top's
  # file and one 'read_spef -path' a copy, only the last copy had wires), so
  # the top's and the copies' parasitics are merged into one file a corner.
  foreach corner $corners {
    set merged $::env(FLAT_WORK)/flat_$corner.spef
    if {[catch {exec python3 scripts/spef_copy.py --top ${spef_top}_$corner.spef --part ${spef_part}_$corner.spef \
                  --copies {*}$copies --out $merged} message]} {
      puts "FAIL  merging the parasitics at $corner: $message"
      exit 1
    }
    puts $message
    read_spef -corner $corner $merged
  }
  # Every driver must have its whole net's wires, but tie cells and the
  # copies' unloaded outputs, which drive no wire.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL  no parasitic annotation report: $annotation"
    exit 1
  }
  set channel [open $::env(FLAT_WORK)/unannotated.txt w]
  puts $channel $annotation
  close $channel
  set unexplained {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *annotated* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        lappend unexplained "$name (not found)"
        continue
      }
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] == 0} {
      continue
    }
    lappend unexplained $name
  }
  # A miss here fails the run, but the timing below is still reported.
  if {$partial > 0 || [llength $unexplained]} {
    set parasitic_miss [format "parasitics missing: %d drivers partly annotated, %d loaded drivers without wires (%s)" \
      $partial [llength $unexplained] [join [lrange $unexplained 0 9] {, }]]
    puts "FAIL  $parasitic_miss"
  } else {
    puts "parasitics: $unannotated drivers without wires, all tie cells or unloaded, $partial partly annotated"
  }
  set parasitics "extracted parasitics of both levels"
} else {
  set parasitics "no parasitics, so wire delay is left out"
}

# The top's constraints of the mode, with propagated clocks once a tree is built
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE)] && $::env(CLOCK_TREE)}]

# Port reference
# The top's SDC counts every port delay from the clock pin of one register of
# the top's own, the one whose latency is nearest the mean latency of all the
# top's own registers at both corners (at_mean_arrival). In the top's sessions
# a partition copy is a view and has no registers. Here the copies' registers
# would join that mean and move the reference into a copy, so they are hidden
# from the register list while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  global copies
  set found {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {[lindex [split [get_full_name $object] /] 0] ni $copies} {
      lappend found $object
    }
  }
  return $found
}
set sdc_failed [catch {read_sdc $sdc} message]
set means {}
if {!$sdc_failed && $::clock_tree_built && [namespace exists ::clock_arrival]} {
  foreach clock {core_clk fab_clk} {
    dict set means $clock [lmap corner $corners {format %.1f [mean_clock_arrival $clock $corner]}]
  }
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
if {$sdc_failed} {
  puts "FAIL  reading $sdc: $message"
  exit 1
}
dict for {clock values} $means {
  set references [array names ::clock_arrival::chosen $clock,*]
  if {[llength $references] != 1} {
    puts "FAIL  $clock has [llength $references] port references"
    exit 1
  }
  set reference [lindex [split [lindex $references 0] ,] 1]
  if {[lindex [split $reference /] 0] in $copies} {
    puts "FAIL  the $clock port reference $reference is inside a partition copy"
    exit 1
  }
  puts "port reference $clock: $reference, mean of the top's registers [join $values " and "] ps at [join $corners " and "]"
}

# A delivered SDC names its reference pins itself. They are read back from
# the constraints as loaded.
if {![namespace exists ::clock_arrival]} {
  set written $::env(FLAT_WORK)/constraints_$mode.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set found {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> clock pin]} {
      dict set found $clock $pin 1
    }
  }
  close $channel
  if {![dict size $found]} {
    puts "FAIL  $sdc gives no port delay a reference pin"
    exit 1
  }
  dict for {clock pins} $found {
    if {[dict size $pins] != 1} {
      puts "FAIL  $clock has [dict size $pins] port references: [join [dict keys $pins] {, }]"
      exit 1
    }
    set reference [lindex [dict keys $pins] 0]
    if {[lindex [split $reference /] 0] in $copies} {
      puts "FAIL  the $clock port reference $reference is inside a partition copy"
      exit 1
    }
    puts "port reference $clock: $reference, as delivered in [file tail $sdc]"
  }
}

# The partition's constraints are not read here, so its derate on the
# typical-only SRAM views is repeated.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
