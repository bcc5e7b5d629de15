# Cells and signal connections of one stage, written for scripts/area_table.py
source flow/kit.tcl

foreach name {DESIGN STAGE_FILE OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL  setting $name is not given"
    exit 1
  }
}
set stage_file $::env(STAGE_FILE)
if {![file exists $stage_file]} {
  puts "FAIL  stage file $stage_file does not exist"
  exit 1
}

# A stage database, or the synthesised netlist on the kit's abstracts and
# those of the hardened blocks
if {[file extension $stage_file] eq ".odb"} {
  read_db $stage_file
} else {
  read_lef $tech_lef
  foreach file [concat $cell_lefs $sram_lefs] {
    read_lef $file
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach file $::env(BLOCK_LEFS) {
      if {![file exists $file]} {
        puts "FAIL  block abstract $file does not exist"
        exit 1
      }
      read_lef $file
    }
  }
  read_verilog $stage_file
  link_design $::env(DESIGN)
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $::env(DESIGN)} {
  puts "FAIL  $stage_file holds no design $::env(DESIGN)"
  exit 1
}

set out [open $::env(OUT).part w]
set core [$block getCoreArea]
puts $out [join [list design [$block getName] [$block getDbUnitsPerMicron]] \t]
puts $out [join [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \t]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set area [expr {wide([$master getWidth]) * [$master getHeight]}]
    puts $out [join [list master [$master getName] [$master getType] $area] \t]
  }
}

# Instances, with the master's area in square database units. Fillers only
# add up, because the routed stages hold a million of them at the top.
set filler_count 0
set filler_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {wide([$master getWidth]) * [$master getHeight]}]
  if {[$master isFiller]} {
    incr filler_count
    incr filler_area $area
    continue
  }
  puts $out [join [list inst [$inst getName] [$master getName] [$master getType] $area] \t]
}
puts $out [join [list fillers $filler_count $filler_area] \t]

# Signal nets with their instance pins and ports
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $out [join [list net [$net getName] [$net getSigType]] \t]
  foreach iterm [$net getITerms] {
    puts $out [join [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]] \t]
  }
  foreach bterm [$net getBTerms] {
    puts $out [join [list port [$bterm getName] [$bterm getIoType]] \t]
  }
}
puts $out end
close $out
file rename -force $::env(OUT).part $::env(OUT)
puts "area_table: [$block getName] from $stage_file, [llength [$block getInsts]] instances ($filler_count fillers)"
