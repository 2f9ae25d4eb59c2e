# Keep-list cells

set block [ord::get_db_block]
set buffers {}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match *keep_cell* $name]} {
    lappend buffers $inst
  } elseif {[string match *_keep $name]} {
    lappend flops $inst
  }
}

# Connect supplies first
# global_connect skips dont_touch cells (ODB-0383), so the kept cells get their supplies now.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Hold the keep buffers
# The respin rewires these buffers, so the floorplan's buffer removal and later repairs must leave
# each one in place as it is.
if {[llength $buffers] != 16} {
  utl::error FLW 911 "keep_cells: found [llength $buffers] keep buffers, not 16"
}
foreach inst $buffers {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    utl::error FLW 912 "keep_cells: [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  $inst setDoNotTouch 1
}
puts "keep_cells: [llength $buffers] keep buffers set dont_touch"

# Shield the kept flops from dead logic removal
# Some kept flops drive nothing in this revision (the idle-context bits), so the floorplan's
# eliminate_dead_logic would delete them. The floorplan script releases them again, because the
# scan swap and the clock tree must be free to change every flop.
if {![llength $flops]} {
  utl::error FLW 913 "keep_cells: no kept flop (*_keep) in the netlist"
}
set groups [dict create]
foreach inst $flops {
  $inst setDoNotTouch 1
  regsub -all {\\?\[\d+\\?\]} [regsub {^.*\.} [$inst getName] {}] {} group
  dict incr groups [regsub {_keep$} $group {}]
}
dict for {group count} $groups {
  puts "keep_cells: $count kept flops in $group"
}
puts "keep_cells: [llength $flops] kept flops held through dead logic removal"
