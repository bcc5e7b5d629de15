# One level at one corner with one SDC: its port references and every endpoint's slack

foreach name {LEVEL CORNER NETLIST SPEF SDC WORK FLOW_HOME VT_FLAVOURS} {
  if {![info exists ::env($name)]} {
    puts "FAIL  setting $name is not given"
    exit 1
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set sdc $::env(SDC)
set files [list $::env(NETLIST) $::env(SPEF) $sdc]
if {[info exists ::env(PART_LIB)]} {
  lappend files $::env(PART_LIB)
}
foreach file $files {
  if {![file exists $file]} {
    puts "FAIL  $file does not exist"
    exit 1
  }
}
foreach name {PINS SLACK} {
  if {[info exists ::env($name)]} {
    file delete -force $::env($name)
  }
}

source flow/kit.tcl
suppress_msg 1212 1140
source scripts/ungated_liberty.tcl

# Libraries of the corner, the partition's view for the top
foreach file [concat [cell_libs [string toupper $corner]] $sram_libs] {
  if {[string match *_SEQ_* [file tail $file]]} {
    set file [ungated_copy $file $::env(WORK)/liberty]
  }
  read_liberty $file
}
if {[info exists ::env(PART_LIB)]} {
  read_liberty $::env(PART_LIB)
}

# Netlist and parasitics
read_verilog $::env(NETLIST)
if {![link_design $level]} {
  puts "FAIL  $level does not link"
  exit 1
}
read_spef $::env(SPEF)

# Constraints
# The flow's SDCs count port delays from at_mean_arrival, which picks its
# register only once the tree is built. A delivered SDC must stand alone,
# so its sessions set nothing and must be left without the procedure.
set delivered [expr {[info exists ::env(DELIVERED)] && $::env(DELIVERED)}]
if {!$delivered} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
  puts "FAIL  reading $sdc: $message"
  exit 1
}
set unmatched [regexp -all -inline -line {^Warning.*not found.*$} $log]
if {[llength $unmatched]} {
  puts "FAIL  $sdc names objects that do not exist: [lindex $unmatched 0]"
  exit 1
}
if {$delivered && ([namespace exists ::clock_arrival] || [info commands at_mean_arrival] ne "")} {
  puts "FAIL  $sdc loads the sign-off procedure"
  exit 1
}

# Port references
# For each clock: the pin at_mean_arrival chose, its latency, the mean over
# the level's registers and their number, in ps.
if {[info exists ::env(PINS)]} {
  if {$delivered} {
    puts "FAIL  a delivered SDC has no procedure to report its choice"
    exit 1
  }
  set lines {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    set clock [lindex [split $key ,] 0]
    set pin $::clock_arrival::chosen($key)
    lassign [::clock_arrival::measure $clock] name registers means
    set latency [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] $clock]
    lappend lines [join [list $clock [get_full_name $pin] \
      [format %.3f [sta::time_sta_ui [lindex $latency 1]]] \
      [format %.3f [sta::time_sta_ui [lindex $means 1]]] [dict size $registers]] \t]
  }
  if {![llength $lines]} {
    puts "FAIL  $sdc chose no port reference"
    exit 1
  }
  set channel [open $::env(PINS) w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
}

# Worst setup and hold slack of every endpoint, in each path group
if {[info exists ::env(SLACK)]} {
  set lines {}
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
      set clock [$end target_clk]
      lappend lines [format "%s %s %s %s %.6f" $delay [$end check_role] \
        [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] [get_full_name [$end pin]] \
        [sta::time_sta_ui [$end slack]]]
    }
  }
  set channel [open $::env(SLACK) w]
  puts $channel [join [lsort $lines] \n]
  puts $channel "end of [llength $lines] items"
  close $channel
  puts "$level $corner: [llength $lines] endpoint slacks"
}
