# Abstract of the routed block

set design $::env(VIEWS_DESIGN)
set output $::env(VIEWS_OUTPUT)
set database $::env(VIEWS_DATABASE)
set supply_layer $::env(VIEWS_SUPPLY_LAYER)
set result $output/$design.lef
if {![file exists $database]} {
  puts "views: FAIL $database is missing"
  exit 1
}
file delete $result

# Write the abstract
# Every layer that the block uses is obstructed over the whole outline.
read_db $database
set written $output/work/$design.written.lef
write_abstract_lef -bloat_occupied_layers $written

# Open the supply layer
# Its shapes are the supply straps, which are pins. Obstructed, they would hide the pins from the
# top's grid, which joins the block there.
set input [open $written]
set lines {}
set obstruction 0
set skip 0
set removed 0
foreach line [split [read $input] \n] {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set obstruction 1
  } elseif {$obstruction && $words eq "END"} {
    set obstruction 0
    set skip 0
  } elseif {$obstruction && [regexp {^LAYER (\S+) ;$} $words -> layer]} {
    set skip [expr {$layer eq $supply_layer}]
    incr removed $skip
  }
  if {!$skip} {
    lappend lines $line
  }
}
close $input
if {$removed != 1} {
  puts "views: FAIL the abstract has $removed obstructions on $supply_layer, 1 expected"
  exit 1
}
set file [open $result w]
puts -nonewline $file [join $lines \n]
close $file
puts "views: wrote $result, obstruction on $supply_layer removed"
