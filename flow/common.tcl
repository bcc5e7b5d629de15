# Session setup for every OpenROAD stage
source flow/kit.tcl

set design $::env(DESIGN)
set result_dir $::env(RESULT_DIR)
set report_dir $result_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# The kit's Liberty files carry timing groups on output pins, which the timer
# ignores and reports once per group.
suppress_message STA 1212

# Liberty of the kit, the SRAMs and any hardened block, for each corner. A
# block's views come from its own flow as NAME_ss.lib and NAME_ff.lib.
proc read_corners {{corners {ss ff}}} {
  global sram_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [concat [cell_libs [string toupper $corner]] $sram_libs] {
      read_liberty -corner $corner $file
    }
    foreach folder [block_view_folders] {
      foreach file [glob -nocomplain $folder/*_$corner[block_view_kind].lib] {
        read_liberty -corner $corner $file
      }
    }
  }
}

# BLOCK_VIEW_KIND _budget picks the views that hold each port to its budget
# where that is later than the block's own timing.
proc block_view_kind {} {
  if {[info exists ::env(BLOCK_VIEW_KIND)]} {
    return $::env(BLOCK_VIEW_KIND)
  }
  return ""
}

proc block_view_folders {} {
  if {[info exists ::env(BLOCK_VIEWS)]} {
    return $::env(BLOCK_VIEWS)
  }
  return {}
}

proc read_physical_views {} {
  global tech_lef cell_lefs sram_lefs
  read_lef $tech_lef
  foreach file [concat $cell_lefs $sram_lefs] {
    read_lef $file
  }
  foreach folder [block_view_folders] {
    foreach file [glob -nocomplain $folder/*.lef] {
      read_lef $file
    }
  }
}

proc load_netlist {netlist} {
  read_physical_views
  read_corners
  read_verilog $netlist
  link_design $::design
  read_rc
}

proc load_stage {odb {corners {ss ff}}} {
  read_corners $corners
  read_db $odb
  read_rc
}

# Wire parasitics per layer from the kit, and resistance for M8 and M9, which
# it leaves without any (the extraction rules' values). A level may correct
# the kit's figures from its own extraction in flow/rc_LEVEL.tcl.
proc read_rc {} {
  global kit_dir design
  source $kit_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  if {[file exists flow/rc_$design.tcl]} {
    source flow/rc_$design.tcl
  }
}

# Tracks of both levels: the kit's pitches, but M6 starts at 12 nm like M4.
# An MX copy of the partition puts a pin on the top's track only if its upper
# edge S is twice the offset modulo the pitch, and with both offsets at 12 nm
# one S (24 nm modulo 192 nm) serves both layers.
proc make_level_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
  make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
  make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
  make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

# Constraints are read strictly: a command that matches no object is an
# error here, where the timer would only warn.
proc read_constraints {sdc} {
  set ::scan_en_free 1
  # The partition's repair stages close the setup side of its inputs at the
  # views' slew limit (see REPAIR_INPUT_SLEW_CLOSURE in flow/config.mk). Its
  # SDC then sets that edge in place of the driving cell's.
  if {[info exists ::env(REPAIR_INPUT_SLEW_CLOSURE)] && $::env(REPAIR_INPUT_SLEW_CLOSURE)} {
    set ::input_slew_closure 1
    set ::skip_driving_cell 1
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
  if {[llength $unmatched]} {
    utl::error FLW 2 "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
  # The repair stages of a block may size its outputs for the load that the
  # parent level puts on them, which is larger than the specification's port
  # load (see REPAIR_OUTPUT_LOAD_FF in flow/config.mk).
  if {[info exists ::env(REPAIR_OUTPUT_LOAD_FF)]} {
    set_load $::env(REPAIR_OUTPUT_LOAD_FF) [all_outputs]
  }
}

proc check_unconstrained {label} {
  global report_dir
  set file $report_dir/check_setup_$label.txt
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
    -generated_clocks > $file
  set channel [open $file]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} {
    utl::error FLW 3 "check_setup is not clean ($label), see $file:\n[join [lrange [split $text \n] 0 20] \n]"
  }

  # Unclocked registers
  # A spare flop holds its clock pin on a tie cell until a metal change
  # connects it, so the timer lists it as unclocked. Only spare flops may be.
  set file $report_dir/check_setup_${label}_no_clock.txt
  check_setup -verbose -no_clock > $file
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set spare_pins 0
  set unclocked {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
      continue
    }
    if {[regexp {^spare_\w+_flop/CLK$} $line]} {
      incr spare_pins
    } else {
      lappend unclocked $line
    }
  }
  if {[llength $unclocked]} {
    utl::error FLW 5 "check_setup is not clean ($label), see $file:\n[join [lrange $unclocked 0 20] \n]"
  }
  puts "check_setup $label: clean, no unconstrained endpoint, no unclocked register but $spare_pins spare flops"
}

# Every supply pin of every instance must be on a supply net
proc check_supply_pins {label} {
  set open 0
  set examples {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        incr open
        if {[llength $examples] < 10} {
          lappend examples "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 4 "$label: $open supply pins are not on a supply net, for example [join $examples {, }]"
  }
  puts "$label: every supply pin is connected"
}

proc write_report {name text} {
  global report_dir
  set channel [open $report_dir/$name w]
  puts $channel $text
  close $channel
}

proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
