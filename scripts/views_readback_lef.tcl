# Abstract read back by OpenROAD

set design $::env(VIEWS_DESIGN)
set lef $::env(VIEWS_LEF)
set database $::env(VIEWS_DATABASE)
set ports_file $::env(VIEWS_PORTS)
set signal_layers $::env(VIEWS_SIGNAL_LAYERS)
set supply_layer $::env(VIEWS_SUPPLY_LAYER)
set faults 0

proc check {passed text} {
  global faults
  if {!$passed} {
    incr faults
  }
  puts "readback: [expr {$passed ? "PASS" : "FAIL"}] $text"
}

# Edges of a box on an outline, as a sorted list of N, S, E and W
proc edges {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline left bottom right top
  set found {}
  if {$x0 <= $left} { lappend found W }
  if {$x1 >= $right} { lappend found E }
  if {$y0 <= $bottom} { lappend found S }
  if {$y1 >= $top} { lappend found N }
  return [join [lsort $found] ""]
}

# Read the database and the abstract
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  check 0 "$lef has no macro $design"
  puts "readback: done"
  exit 0
}

# Write the database's ports
# Each line holds name, kind, direction, layers and, for a signal, its edge and box in microns
# from the lower left corner of the die.
set units [$block getDbUnitsPerMicron]
set expected {}
set file [open $ports_file w]
puts $file "die [expr {([$die xMax] - [$die xMin]) / double($units)}] [expr {([$die yMax] - [$die yMin]) / double($units)}]"
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set kind [string tolower [$bterm getSigType]]
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  set layers [lsort -unique $layers]
  set edge ""
  set place ""
  if {$kind ni {power ground} && [llength $boxes] == 1} {
    set box [lindex $boxes 0]
    set edge [edges $box [list 0 0 [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]]
    set place [lmap value $box { format %.3f [expr {$value / double($units)}] }]
  }
  dict set expected $name [list $kind [string tolower [$bterm getIoType]] $layers $edge $boxes]
  puts $file [join [list $name $kind [string tolower [$bterm getIoType]] [join $layers ,] \
    [expr {$edge eq "" ? "-" : $edge}] [expr {$place eq "" ? "-" : [join $place ,]}]]]
}
close $file

# Compare the outline
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
check [expr {[$master getWidth] == $width && [$master getHeight] == $height && [$master getType] eq "BLOCK"}] \
  "macro $design is a [$master getType] of [expr {[$master getWidth] / double($units)}] x [expr {[$master getHeight] / double($units)}] um, the die is [expr {$width / double($units)}] x [expr {$height / double($units)}] um"

# Compare the pins
set outline [list 0 0 [$master getWidth] [$master getHeight]]
set pins 0
set signals 0
set supplies 0
set misplaced {}
set supply_faults {}
foreach mterm [$master getMTerms] {
  incr pins
  set name [$mterm getName]
  if {![dict exists $expected $name]} {
    lappend misplaced "$name is no port"
    continue
  }
  lassign [dict get $expected $name] kind direction layers edge boxes
  set found_layers {}
  set found_boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found_layers [[$box getTechLayer] getName]
      lappend found_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found_layers [lsort -unique $found_layers]
  if {$kind in {power ground}} {
    incr supplies
    if {[string tolower [$mterm getSigType]] ne $kind || $found_layers ne [list $supply_layer] || ![llength $found_boxes]} {
      lappend supply_faults "$name is [string tolower [$mterm getSigType]] on [join $found_layers ,], $kind on $supply_layer expected"
    }
    continue
  }
  incr signals
  if {[llength $found_boxes] != 1} {
    lappend misplaced "$name has [llength $found_boxes] shapes"
    continue
  }
  set found_edge [edges [lindex $found_boxes 0] $outline]
  set found_direction [string tolower [$mterm getIoType]]
  if {$found_layers ne $layers || $found_edge ne $edge || [lindex $found_boxes 0] ne [lindex $boxes 0]
      || $found_direction ne $direction} {
    lappend misplaced "$name $found_direction on $found_layers $found_edge, the database has $direction on $layers $edge"
  }
}
set ports [dict size $expected]
set supply_ports [llength [lsearch -all -inline -index 0 [dict values $expected] power]]
incr supply_ports [llength [lsearch -all -inline -index 0 [dict values $expected] ground]]
check [expr {$pins == $ports}] "$pins pins for $ports ports ($signals signal, $supplies supply)"
check [expr {![llength $misplaced] && $signals == $ports - $supply_ports}] \
  "[expr {$signals - [llength $misplaced]}] of [expr {$ports - $supply_ports}] signal pins with the direction, layer, edge and place of their port[expr {[llength $misplaced] ? ", first faults: [join [lrange $misplaced 0 4] {; }]" : ""}]"
check [expr {![llength $supply_faults] && $supplies == $supply_ports && $supplies > 0}] \
  "$supplies of $supply_ports supply pins only on $supply_layer[expr {[llength $supply_faults] ? ": [join $supply_faults {; }]" : ""}]"

# Compare the obstructions
set covered {}
set obstructed {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  lappend obstructed $layer
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
    lappend covered $layer
  }
}
set obstructed [lsort -unique $obstructed]
set open_layers {}
foreach layer $signal_layers {
  if {$layer ni $covered} {
    lappend open_layers $layer
  }
}
check [expr {![llength $open_layers]}] \
  "obstructions over the whole block on [join $signal_layers { }][expr {[llength $open_layers] ? ", missing on [join $open_layers { }]" : ""}] (obstructed: [join $obstructed { }])"
check [expr {$supply_layer ni $obstructed}] "no obstruction on $supply_layer"
puts "readback: done"
