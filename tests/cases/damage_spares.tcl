# A placed level with three spare faults, for the floorplan check's own test:
# in the first lane or crossbar cluster, the first inverter moved two sites
# east, the second one resized, and the first XOR deleted.
source flow/spares.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

set cluster ""
foreach name {lane_0 crossbar_0} {
  if {[$block findInst ${spare_prefix}${name}_inv_0] ne "NULL"} {
    set cluster $name
    break
  }
}
if {$cluster eq ""} {
  puts "no lane_0 or crossbar_0 spare cluster in $::env(ODB)"
  exit 1
}

set moved [$block findInst ${spare_prefix}${cluster}_inv_0]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 2 * [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$moved setPlacementStatus FIRM
puts "moved [$moved getName] two sites east"

# Dont-touch is lifted for the change and set again after it
set resized [$block findInst ${spare_prefix}${cluster}_inv_1]
$resized setDoNotTouch 0
$resized swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
$resized setDoNotTouch 1
puts "resized [$resized getName] to INVx2_ASAP7_75t_R"

set deleted [$block findInst ${spare_prefix}${cluster}_xor_0]
set tie [[$deleted findITerm A] getNet]
$tie setDoNotTouch 0
$deleted setDoNotTouch 0
puts "deleted [$deleted getName]"
odb::dbInst_destroy $deleted
$tie setDoNotTouch 1

write_db $::env(BAD_ODB)
