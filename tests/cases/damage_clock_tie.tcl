# Two partitions for the clock report's own test of its spare-flop exemption:
# BAD_ODB has a port register whose clock pin sits on a spare cluster's tie
# net, and SPARE_ODB a spare flop whose clock pin sits on an undriven net.
# Each must fail as an unclocked register.
foreach name {ODB BAD_ODB SPARE_ODB} {
  if {![info exists ::env($name)]} {
    puts "$name is not set"
    exit 1
  }
}

proc tie_net {block} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm L] getNet]
      $net setDoNotTouch 0
      return $net
    }
  }
  puts "no spare tie cell"
  exit 1
}

read_db $::env(ODB)
set block [ord::get_db_block]
set flop [$block findInst {u_bank.valid_e3$_SDFF_PN0_}]
if {$flop eq "NULL"} {
  puts "no flop u_bank.valid_e3"
  exit 1
}
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
$clock_pin connect [tie_net $block]
puts "[$flop getName] clocked from a spare tie"
write_db $::env(BAD_ODB)
$clock_pin disconnect
$clock_pin connect $clock_net
set spare ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_\w+_flop$} [$inst getName]]} {
    set spare $inst
    break
  }
}
if {$spare eq ""} {
  puts "no spare flop"
  exit 1
}
set clock_pin [$spare findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [odb::dbNet_create $block spare_clock_undriven]
puts "[$spare getName] clocked from an undriven net"
write_db $::env(SPARE_ODB)
