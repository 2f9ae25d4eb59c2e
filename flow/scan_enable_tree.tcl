# Scan enable tree

# Stitch the chains
# The PRE_RESIZE hook sources one script, so the chains are stitched from here before the tree.
source [file join [file dirname [info script]] scan_stitch.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Levels from the sinks up, as name, master and fanout
# A leaf of 32 SE pins loads its BUFx4f with at most about 45 fF, and its slew stays under half the
# 320 ps limit at SS. The root drives what the last level leaves, at most root_fanout buffers.
set tree_levels {
  leaf BUFx4f_ASAP7_75t_L 32
  branch BUFx8_ASAP7_75t_L 12
  trunk BUFx12f_ASAP7_75t_L 6
}
set root_master_name BUFx16f_ASAP7_75t_L
set root_fanout 8

# Repeaters on long connections, at most reach apart
# The procs below run inside the hook's proc, so their settings and the row grid travel in a
# namespace.
namespace eval scan_enable {
  variable repeaters 0
  variable rows {}
  variable taken [dict create]
}
set scan_enable::repeater_master BUFx8_ASAP7_75t_L
set scan_enable::reach [expr { 50 * $dbu }]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL" } {
  utl::error FLW 841 "scan_enable_tree: the design has no scan_en net"
}
set top_net [$scan_en_port getNet]
set protected_insts {}

# Hang the tree below a port buffer, if there is one
set top_loads {}
foreach iterm [$top_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend top_loads $iterm
  }
}
set port_buffer [expr { [llength $top_loads] == 1 ? [[lindex $top_loads 0] getInst] : "" }]
if { $port_buffer != "" && [string match BUF* [[$port_buffer getMaster] getName]] } {
  lappend protected_insts $port_buffer
  set top_net [[$port_buffer findITerm Y] getNet]
  puts "scan_enable_tree: tree hangs below the port buffer [$port_buffer getName]"
}

# Collect the sinks
# Any buffer on the net means that design repair has run already, and its chain would stay in place.
set sinks {}
foreach iterm [$top_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  set inst [$iterm getInst]
  if { [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
    utl::error FLW 842 "scan_enable_tree: scan_en is buffered already ([$inst getName]); build the tree before repair_design"
  }
  set box [$inst getBBox]
  lappend sinks [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}
if { [llength $sinks] == 0 } {
  utl::error FLW 843 "scan_enable_tree: scan_en has no sinks"
}
puts "scan_enable_tree: [llength $sinks] sinks on [$top_net getName]"

# Split a set of points into groups of at most size, cutting across the longer side
proc scan_enable::split_groups { items size } {
  set count [llength $items]
  set groups [expr { ($count + $size - 1) / $size }]
  if { $groups <= 1 } {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set ys [lsort -integer [lmap item $items { lindex $item 1 }]]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $items]
  set cut [expr { int(round(double($count) * ($groups / 2) / $groups)) }]
  return [concat [split_groups [lrange $sorted 0 [expr { $cut - 1 }]] $size] \
    [split_groups [lrange $sorted $cut end] $size]]
}

# Mark the sites that fixed cells, spares and keep buffers hold
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend scan_enable::rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set scan_enable::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set scan_enable::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scan_enable::origin_x [tcl::mathfunc::min {*}[lmap entry $scan_enable::rows { lindex $entry 0 }]]
set scan_enable::origin_y [tcl::mathfunc::min {*}[lmap entry $scan_enable::rows { lindex $entry 1 }]]

proc scan_enable::take_sites { box } {
  variable taken
  variable site_width
  variable row_height
  variable origin_x
  variable origin_y
  set first_row [expr { ([$box yMin] - $origin_y) / $row_height }]
  set last_row [expr { ([$box yMax] - $origin_y - 1) / $row_height }]
  set first_site [expr { ([$box xMin] - $origin_x) / $site_width }]
  set last_site [expr { ([$box xMax] - $origin_x - 1) / $site_width }]
  for { set row $first_row } { $row <= $last_row } { incr row } {
    for { set site $first_site } { $site <= $last_site } { incr site } {
      dict set taken $row,$site 1
    }
  }
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  if { [$inst isFixed] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]] } {
    scan_enable::take_sites [$inst getBBox]
  }
}

# Place a buffer on the nearest free sites of a row, near x and y
# Rows stop at the bank halos, so a spot inside a row keeps off the banks. Ordinary cells are
# still overlapping after global placement, and detailed placement legalizes among them.
proc scan_enable::place_buffer { inst x y } {
  variable rows
  variable taken
  variable site_width
  variable row_height
  variable origin_x
  variable origin_y
  set width [expr { [[$inst getMaster] getWidth] / $site_width }]
  set centre_row [expr { ($y - $origin_y) / $row_height }]
  set centre_site [expr { ($x - $origin_x - [[$inst getMaster] getWidth] / 2) / $site_width }]
  for { set step 0 } { $step < 200 } { incr step } {
    foreach row [lsort -unique [list [expr { $centre_row - $step }] [expr { $centre_row + $step }]]] {
      for { set offset 0 } { $offset <= 4 * $step + 4 } { incr offset } {
        foreach site [lsort -unique [list [expr { $centre_site - $offset }] [expr { $centre_site + $offset }]]] {
          set free 1
          for { set k 0 } { $k < $width } { incr k } {
            if { [dict exists $taken $row,[expr { $site + $k }]] } {
              set free 0
              break
            }
          }
          if { !$free } {
            continue
          }
          set left [expr { $origin_x + $site * $site_width }]
          set bottom [expr { $origin_y + $row * $row_height }]
          foreach entry $rows {
            lassign $entry x0 y0 x1 y1 orient
            if { $y0 == $bottom && $left >= $x0 && $left + $width * $site_width <= $x1 } {
              $inst setLocation $left $bottom
              $inst setOrient $orient
              $inst setPlacementStatus PLACED
              take_sites [$inst getBBox]
              return
            }
          }
        }
      }
    }
  }
  utl::error FLW 844 "scan_enable_tree: no free row near [$inst getName]"
}

# Create a placed buffer with its output net
proc scan_enable::new_buffer { name master_name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_out]
  place_buffer $buffer $x $y
  return $buffer
}

# Create a buffer at the centre of its loads, or at a given spot, and connect them
# A load further than the reach gets repeaters on the straight line to the buffer, because the
# placement estimate of a 150 um wire gave 510 ps of slew at SS. The result is the buffer's
# centre and input pin, as a load of the level above.
proc scan_enable::add_buffer { name master_name members { spot {} } } {
  variable reach
  variable repeater_master
  variable repeaters
  if { $spot == {} } {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set spot [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
  }
  set buffer [new_buffer $name $master_name {*}$spot]
  set net [[$buffer findITerm Y] getNet]
  lassign $spot buffer_x buffer_y
  foreach member $members {
    lassign $member x y iterm
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    set distance [expr { abs($x - $buffer_x) + abs($y - $buffer_y) }]
    set count [expr { int(ceil(double($distance) / $reach)) - 1 }]
    for { set k 1 } { $k <= $count } { incr k } {
      set fraction [expr { double($k) / ($count + 1) }]
      set repeater [new_buffer scan_enable_repeater_$repeaters $repeater_master \
        [expr { int($x + ($buffer_x - $x) * $fraction) }] [expr { int($y + ($buffer_y - $y) * $fraction) }]]
      incr repeaters
      $iterm connect [[$repeater findITerm Y] getNet]
      set iterm [$repeater findITerm A]
    }
    $iterm connect $net
  }
  set box [$buffer getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$buffer findITerm A]]
}

# Build the levels
set items $sinks
foreach { level master_name fanout } $tree_levels {
  if { [llength $items] <= $root_fanout } {
    break
  }
  set buffers {}
  set widest 0
  foreach group [scan_enable::split_groups $items $fanout] {
    lappend buffers [scan_enable::add_buffer scan_enable_${level}_[llength $buffers] $master_name $group]
    set xs [lsort -integer [lmap item $group { lindex $item 0 }]]
    set ys [lsort -integer [lmap item $group { lindex $item 1 }]]
    set widest [expr { max($widest, [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) }]
  }
  puts [format "scan_enable_tree: %d %s buffers (%s), at most %d loads, widest group %.1f um half perimeter" \
    [llength $buffers] $level $master_name $fanout [expr { double($widest) / $dbu }]]
  set items $buffers
}
if { [llength $items] > $root_fanout } {
  utl::error FLW 845 "scan_enable_tree: [llength $items] buffers left for the root, more than $root_fanout"
}

# Put the root next to the pin
set core [$block getCoreArea]
set pin_box [$scan_en_port getBBox]
set root_x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
set root_y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $scan_enable::row_height) }]
set root [scan_enable::add_buffer scan_enable_root $root_master_name $items [list $root_x $root_y]]
[lindex $root 2] connect $top_net
puts "scan_enable_tree: root $root_master_name drives [llength $items] buffers"
puts "scan_enable_tree: $scan_enable::repeaters repeaters ($scan_enable::repeater_master) on loads further than [expr { $scan_enable::reach / $dbu }] um"

# Keep later repairs off the tree
# The CTS hook lifts the case analysis on scan_en for repair_design, which chained the net 69
# buffers deep in release 1.0.1. dont_touch on every net and buffer of the tree keeps that
# repair, and every later one, off it. The supplies are joined above, because global_connect
# skips dont_touch cells (ODB-0383).
set tree_nets [list $top_net]
foreach inst [$block getInsts] {
  if { [string match scan_enable_* [$inst getName]] } {
    lappend protected_insts $inst
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach inst $protected_insts {
  $inst setDoNotTouch 1
}
puts "scan_enable_tree: [llength $protected_insts] buffers and [llength $tree_nets] nets set dont_touch"
