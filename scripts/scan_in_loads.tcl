# Loads of the scan inputs: the proof behind the top's cut of scan_in setup
#
# openroad -exit scripts/scan_in_loads.tcl with ODB in the environment.
# Every scan_in port must reach, through buffers and inverters only, the SI
# pin of one scan flop or the scan_in pin of a hardened block, whose own run
# of this script holds the same inside it. SI is selected only while scan_en
# is 1, so with scan_en at 0 no scan_in bit reaches any register's state.

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "FAIL  no database given in ODB, or it does not exist"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL  $::env(ODB) holds no design"
  exit 1
}

set failures 0
set ports 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr ports
  set ends {}
  set nets [list [$bterm getNet]]
  for {set hop 0} {$hop < 32 && [llength $nets]} {incr hop} {
    set forward {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
          lappend ends "[$inst getName]/SI"
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
          lappend ends "[$inst getName]/$pin"
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          lappend forward [[$inst getFirstOutput] getNet]
        } else {
          puts "FAIL  [$bterm getName] reaches [$inst getName]/$pin ([$master getName]), which is no scan input"
          incr failures
        }
      }
    }
    set nets $forward
  }
  if {[llength $nets]} {
    puts "FAIL  [$bterm getName] still branches after 32 buffer stages"
    incr failures
  }
  if {[llength $ends] != 1} {
    puts "FAIL  [$bterm getName] reaches [llength $ends] scan inputs ([join $ends {, }]), not one"
    incr failures
  }
}

if {$ports == 0} {
  puts "FAIL  [$block getName] has no scan_in port"
  exit 1
}
if {$failures} {
  puts "scan_in loads: $failures failures on [$block getName]"
  exit 1
}
puts "PASS  [$block getName]: each of $ports scan_in ports reaches exactly one scan input, through buffers and inverters only"
