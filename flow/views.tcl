# Abstract and timing views of the partition for the top, one corner a session
source flow/common.tcl

# With several corners loaded, every view would get the slow corner's clock
# to output, so each session reads one.
set corner $::env(CORNER)
load_stage $::env(STAGE_DB) [list $corner]

# The routed partition is timed with its built tree and extracted wires. The
# placed one, whose views let the top start early, has ideal clocks.
if {[info exists ::env(SPEF_PREFIX)]} {
  read_spef $::env(SPEF_PREFIX)_$corner.spef
  set ::clock_tree_built 1
}

# write_timing_model counts a port's driving cell into every arc, so the
# views are written without one.
set ::skip_driving_cell 1
read_constraints $::env(SDC)
# The partition closes its side of each input budget at the slew that the
# views allow at its inputs, so the two figures must agree.
if {![info exists ::input_slew_max]
    || $::input_slew_max != $::env(VIEW_INPUT_MAX_TRANSITION_PS)} {
  utl::error FLW 133 "the SDC's input_slew_max\
    ([expr {[info exists ::input_slew_max] ? $::input_slew_max : {not set}}] ps) differs\
    from VIEW_INPUT_MAX_TRANSITION_PS ($::env(VIEW_INPUT_MAX_TRANSITION_PS) ps)"
}
if {![info exists ::env(SPEF_PREFIX)]} {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
# The view's inputs carry scalar constraints, taken at the slew of the SDC's
# driving cell, and no slew limit, so the top would check slew only up to its
# nets' drivers. Run clean-4's flat netlist read 704 ps at a partition input's
# hold cell (runs/clean_4.rst). The limit makes the top hold the slew at the pin.
exec python3 scripts/view_limits.py $view_dir/${design}_$corner.lib \
  --max-transition-ps $::env(VIEW_INPUT_MAX_TRANSITION_PS) >@ stdout
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# Mean insertion of the registers from the clock pin, late and early, with
# the derates: the SDC's port delays count from the reference register's
# late arrival for setup and its early arrival for hold.
set insertion {late 0.0 early 0.0}
if {[info exists ::clock_tree_built]} {
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {max min} name {late early} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 1] eq $corner} {
          dict lappend sums $name [expr {1e12 * $time}]
        }
      }
    }
  }
  foreach name {late early} {
    if {![dict exists $sums $name]} {
      utl::error FLW 90 "no $name clock arrival at the registers"
    }
    set times [dict get $sums $name]
    dict set insertion $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# Early view
# write_timing_model takes each output's latest arrival, so a view read for
# hold would keep data late at the top by up to 130 ps on the pool outputs
# (runs/flat_compare.rst). Each output's late and early arrival without
# derates gives the early view, which the top reads with read_liberty -min.
unset_timing_derate
set arrivals_file $view_dir/${design}_${corner}_arrivals.txt
set channel [open $arrivals_file w]
foreach port [get_ports -filter "direction==output" *] {
  set arrival {}
  foreach delay {max min} {
    utl::teeStringBegin
    report_checks -to $port -path_delay $delay -digits 3
    set text [utl::teeStringEnd]
    if {[regexp {(-?[\d.]+)\s+data arrival time} $text -> time]} {
      lappend arrival $time
    }
  }
  if {[llength $arrival] == 2} {
    puts $channel "[get_full_name $port] $arrival"
  }
}
close $channel
exec python3 scripts/view_early.py $view_dir/${design}_$corner.lib $arrivals_file \
  $view_dir/${design}_${corner}_early.lib >@ stdout

# Budget views
# The top is also timed and repaired against the partition SDC's port
# budgets, counted from the copy's clock pin plus the mean insertion.
set channel [open $view_dir/${design}_${corner}_insertion.txt w]
puts $channel [format "core_clk late %.1f early %.1f" [dict get $insertion late] [dict get $insertion early]]
close $channel
exec python3 scripts/view_budget.py $view_dir/${design}_$corner.lib $view_dir/${design}_${corner}_early.lib \
  --sdc $::env(SDC) --late-insertion-ps [dict get $insertion late] --early-insertion-ps [dict get $insertion early] \
  --late-out $view_dir/${design}_${corner}_budget.lib \
  --early-out $view_dir/${design}_${corner}_budget_early.lib >@ stdout
