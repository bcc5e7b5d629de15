# A top whose grid differs between the rails, for the floorplan check's own
# test: one VDD strap on M5 in the spine is removed, and a VDD strap on M6 is
# laid across the west channel, as pdngen left the VSS twins of run clean-6.
read_db $::env(ODB)
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set south [[$block findInst u_part0] getBBox]
set north [[$block findInst u_part2] getBBox]
set spine_x0 [$south xMax]
set spine_x1 [[[$block findInst u_part1] getBBox] xMin]

set removed ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [$wire getTechLayer] eq $m5 && [$wire xMin] > $spine_x0 && [$wire xMax] < $spine_x1} {
      set removed [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      odb::dbSBox_destroy $wire
      break
    }
  }
  if {$removed ne ""} {
    break
  }
}
if {$removed eq ""} {
  puts "no VDD strap on M5 in the spine of $::env(ODB)"
  exit 1
}
puts "removed the VDD strap on M5 at $removed"

set y [expr {([$south yMax] + [$north yMin]) / 2}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m6 [$south xMin] [expr {$y - 144}] [$south xMax] [expr {$y + 144}] STRIPE
puts "VDD strap on M6 across the west channel at y $y"

write_db $::env(BAD_ODB)
