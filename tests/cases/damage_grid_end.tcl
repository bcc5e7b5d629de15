# A top whose spine M6 pattern has one strap more of VSS away from the die
# edge, for the floorplan check's own test: the northmost VSS strap and a
# VDD strap in the middle of the spine are removed, so the counts differ by
# one while the rails no longer take turns.
read_db $::env(ODB)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set spine_x0 [[[$block findInst u_part0] getBBox] xMax]
set spine_x1 [[[$block findInst u_part1] getBBox] xMin]

proc spine_m6 {rail} {
  global block m6 spine_x0 spine_x1
  set wires {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m6 && [$wire xMax] > $spine_x0 && [$wire xMin] < $spine_x1} {
        lappend wires [list [$wire yMin] $wire]
      }
    }
  }
  return [lsort -integer -index 0 $wires]
}

set vss [spine_m6 VSS]
set vdd [spine_m6 VDD]
if {[llength $vss] < 3 || [llength $vdd] < 3} {
  puts "too few M6 straps in the spine of $::env(ODB)"
  exit 1
}
lassign [lindex $vss end] y wire
odb::dbSBox_destroy $wire
puts "removed the northmost VSS strap on M6 at y $y"
lassign [lindex $vdd [expr {[llength $vdd] / 2}]] y wire
odb::dbSBox_destroy $wire
puts "removed a VDD strap on M6 at y $y"
write_db $::env(BAD_ODB)
