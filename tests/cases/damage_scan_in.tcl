# A copy of a database in which scan_in[0] also drives one input of a logic
# gate, for the scan input check's own test
read_db $::env(ODB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    set iterm [$inst findITerm A]
    $iterm disconnect
    $iterm connect $net
    puts "[$inst getName]/A now on [$net getName]"
    break
  }
}
write_db $::env(BAD_ODB)
