# Abstract of the routed block

set design $::env(VIEWS_DESIGN)
set output $::env(VIEWS_OUTPUT)
set database $::env(VIEWS_DATABASE)
set supply_layer $::env(VIEWS_SUPPLY_LAYER)
set signal_layers $::env(VIEWS_SIGNAL_LAYERS)
set result $output/$design.lef
if {![file exists $database]} {
  puts "views: FAIL $database is missing"
  exit 1
}
file delete $result

# Write the abstract
read_db $database
set written $output/work/$design.written.lef
write_abstract_lef -bloat_occupied_layers $written
set input [open $written]
set text [read $input]
close $input

# Obstruct the whole outline
# The abstract obstructs only the extent of each layer's shapes, which can leave a strip open
# along an edge without pins (2.1 um under rmp's core). Every signal layer is obstructed up to the
# outline instead. The supply layer is left open, because its shapes are the supply straps, which
# are pins that the top's grid joins.
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]
    || ![regexp {^(.*\n  OBS\n)(.*?)(  END\n.*)$} $text -> head body tail]} {
  puts "views: FAIL no outline or obstructions in $written"
  exit 1
}
set layers {}
foreach {-> layer} [regexp -all -inline {LAYER (\S+) ;} $body] {
  if {$layer ne $supply_layer && $layer ni $layers} {
    lappend layers $layer
  }
}
foreach layer $signal_layers {
  if {$layer ni $layers} {
    lappend layers $layer
  }
}
set body ""
foreach layer $layers {
  append body "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
}
set file [open $result w]
puts -nonewline $file "$head$body$tail"
close $file
puts "views: wrote $result, obstructions over $width x $height um on [join $layers { }]"
