# A top with one E2 register moved north onto the centre line between the
# pairs, inside the crossbar band, for the floorplan check's own test
read_db $::env(ODB)
set block [ord::get_db_block]

set register ""
foreach inst [$block getInsts] {
  if {[regexp {^u_ingress[./]e2_} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    set register $inst
    break
  }
}
if {$register eq ""} {
  puts "no E2 register in $::env(ODB)"
  exit 1
}

set south [[[$block findInst u_part0] getBBox] yMax]
set north [[[$block findInst u_part2] getBBox] yMin]
set row_height 270
set y [expr {$row_height * (($south + $north) / 2 / $row_height)}]
lassign [$register getLocation] x
$register setPlacementStatus PLACED
$register setLocation $x $y
puts "moved [$register getName] to ($x $y)"

write_db $::env(BAD_ODB)
