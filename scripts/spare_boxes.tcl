# Placement boxes of a database with the spare cells drawn as their own kind,
# for scripts/layout_image.py: env ODB (database), OUT (box file).
foreach name {ODB OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "spare_boxes: $name is not set"
    exit 1
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
set channel [open $::env(OUT) w]
set die [$block getDieArea]
puts $channel [format "die %.3f %.3f %.3f %.3f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set spares 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  # Filler is left out, so that free rows show as free
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
    incr spares
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $channel
if {$spares == 0} {
  puts stderr "spare_boxes: no spare cell in $::env(ODB)"
  exit 1
}
puts "spare_boxes: $spares spare cells"
