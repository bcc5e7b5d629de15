# A clock tree stage with one buffer that no step of the flow names so, for
# the area table's own test: the table must refuse the cell it cannot place.
source flow/kit.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_$primary_tag]
if {$master eq "NULL"} {
  puts "damage_area: no BUFx24_ASAP7_75t_$primary_tag"
  exit 1
}
set inst [odb::dbInst_create $block $master unplanned_0]
puts "damage_area: added [$inst getName] ([$master getName])"

write_db $::env(BAD_ODB)
