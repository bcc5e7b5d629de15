# A placed partition with four floorplan faults, for the floorplan check's
# own test: one SRAM turned to face away from its channel, one signal pin
# moved half a track, one cell moved against a macro, and one scan link cut
# halfway along a chain. Spare cells are left alone.
source flow/spares.tcl

read_db $::env(ODB)
set block [ord::get_db_block]

set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set macro $inst
    break
  }
}
set before [$macro getBBox]
set x [$before xMin]
set y [$before yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

set bterm [$block findBTerm {req_row[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set x0 [$box xMin]
    set y0 [expr {[$box yMin] + 24}]
    set x1 [$box xMax]
    set y1 [expr {[$box yMax] + 24}]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
$bpin setPlacementStatus PLACED

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    set box [$macro getBBox]
    $inst setLocation [expr {[$box xMax] + 100}] [$box yMin]
    break
  }
}

set cut 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![is_spare $inst]} {
    incr cut
    if {$cut == 400} {
      [$inst findITerm SI] disconnect
      puts "cut the scan link into [$inst getName]"
      break
    }
  }
}

write_db $::env(BAD_ODB)
