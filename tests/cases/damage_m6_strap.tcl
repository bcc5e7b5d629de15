# A top with one spine M6 VDD strap laid across a signal pin of u_part0, for
# the floorplan check's own test. The strap runs 10 um into the spine from the
# partition edge, at the pin's height and 288 nm wide like a partition strap.
read_db $::env(ODB)
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]

set pin ""
foreach iterm [[$block findInst u_part0] getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  if {[[lindex [$mpin getGeometry] 0] getTechLayer] eq $m6} {
    set pin $iterm
    break
  }
}
if {$pin eq ""} {
  puts "no M6 signal pin on u_part0 in $::env(ODB)"
  exit 1
}

set box [$pin getBBox]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set x0 [$box xMin]
set x1 [expr {[$box xMax] + 10000}]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $m6 $x0 [expr {$y - 144}] $x1 [expr {$y + 144}] STRIPE
puts "VDD strap on M6 from ($x0 [expr {$y - 144}]) to ($x1 [expr {$y + 144}]) across u_part0/[[$pin getMTerm] getName]"

write_db $::env(BAD_ODB)
