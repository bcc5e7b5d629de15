# Sequential Liberty without the clock gates' scan condition

# The kit's clock gates give their CLK to GCLK fall arc the condition
# "(ENA) + (!ENA * SE)". With scan_en held at 1 this OpenSTA disables the
# arc (report_disabled_edges: CLK GCLK constant SE=1), which leaves every
# register behind a gate unclocked in the shift mode. We read copies of the
# sequential libraries without that condition, as sign-off does.
proc ungated_copy {file folder} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set gates [regexp -all {cell \(ICG} $text]
  set removed [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$removed != $gates} {
    puts "FAIL  $file: $removed clock gate conditions removed, for $gates clock gates"
    exit 1
  }
  # Sessions that share the folder may write the same copy at once
  file mkdir $folder
  set copy $folder/[file tail $file]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $copy.[pid] $copy
  return $copy
}
