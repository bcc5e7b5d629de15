# Threshold swaps of the resizing round, made on its routed database
set result_dir $::env(RESULT_DIR)
read_db $result_dir/5_resize.odb
set block [ord::get_db_block]

set channel [open $result_dir/reports/resize_swaps.txt]
set lines [split [string trim [read $channel]] \n]
close $channel

set count 0
foreach line $lines {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] name from to
  # The database keeps the netlist's escapes in bus indices, which the
  # timer's names leave out
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 93 "resize swap: no instance $name"
  }
  set current [[$inst getMaster] getName]
  if {$current ne $from} {
    utl::error FLW 94 "resize swap: $name is $current, not $from"
  }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} {
    utl::error FLW 95 "resize swap: no master $to"
  }
  $inst swapMaster $master
  incr count
}
if {$count} {
  write_db $result_dir/5_resize.odb
}
puts "resize swaps: $count made on the routed database"
