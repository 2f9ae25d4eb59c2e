# Clock trunk and regions

# Take the bank and register gates off first
source $::env(FLOW_SCRIPTS)/bank_clocks_off.tcl
source $::env(FLOW_SCRIPTS)/register_gates_off.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cut the core along the bank frame
# Columns: the west strip, four bank columns (channel, keep-outs and bank) and the east strip.
# Bands: south band, south slice row, north slice row and north band, split at the gap between
# the rows. A region's registers are on one tap, so each port edge and each column has its own.
set bank_x {}
set bank_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    lappend bank_x $x
    lappend bank_y $y
    set bank_width [[$inst getMaster] getWidth]
    set bank_height [[$inst getMaster] getHeight]
  }
}
set bank_x [lsort -integer -unique $bank_x]
set bank_y [lsort -integer -unique $bank_y]
if {[llength $bank_x] != 4 || [llength $bank_y] != 4} {
  utl::error FLW 951 "clock_tree: expected 4 bank columns and 4 bank rows, found [llength $bank_x] and [llength $bank_y]"
}
set keepout [expr {round(1.08 * $dbu)}]
set pitch [expr {[lindex $bank_x 1] - [lindex $bank_x 0]}]
set lead [expr {$pitch - $bank_width - $keepout}]
set x_edges [list [$core xMin]]
foreach x $bank_x {
  lappend x_edges [expr {$x - $lead}]
}
lappend x_edges [expr {[lindex $bank_x end] + $bank_width + $keepout}] [$core xMax]
set south_top [expr {[lindex $bank_y 1] + $bank_height}]
set north_bottom [lindex $bank_y 2]
set y_edges [list [$core yMin] [expr {[lindex $bank_y 0] - $keepout}] [expr {($south_top + $north_bottom) / 2}] \
  [expr {[lindex $bank_y 3] + $bank_height + $keepout}] [$core yMax]]
puts [format "clock_tree: %d columns, %d bands" [expr {[llength $x_edges] - 1}] [expr {[llength $y_edges] - 1}]]

proc edge_index {edges value} {
  for {set i 1} {$i < [llength $edges] - 1} {incr i} {
    if {$value < [lindex $edges $i]} {
      return [expr {$i - 1}]
    }
  }
  return [expr {[llength $edges] - 2}]
}

# Sort the register clock pins into regions
set clock_net [[$block findBTerm clk] getNet]
set regions [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend regions [list [edge_index $x_edges $x] [edge_index $y_edges $y]] [list $iterm $x $y]
}

# Even out the regions
# A region of more than 600 registers is split at its median along its longer side, and one of
# fewer than 64 joins the region whose centre is nearest, so the region trees come out with a
# similar number of levels.
proc split_region {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_region [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_region [lrange $sorted $half end] $limit]]
}

proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

set pieces [dict create]
dict for {key sinks} $regions {
  set part 0
  foreach piece [split_region $sinks 600] {
    dict set pieces [concat $key $part] $piece
    incr part
  }
}
foreach key [dict keys $pieces] {
  set sinks [dict get $pieces $key]
  if {[llength $sinks] >= 64} {
    continue
  }
  lassign [centre $sinks] x y
  set nearest {}
  set best 0
  dict for {other members} $pieces {
    if {$other eq $key || [llength $members] < 64} {
      continue
    }
    lassign [centre $members] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq {} || $distance < $best} {
      set nearest $other
      set best $distance
    }
  }
  dict set pieces $nearest [concat [dict get $pieces $nearest] $sinks]
  dict unset pieces $key
}
set regions $pieces

# Place a tap at each region's centre of sinks
# Taps are placed where their registers are, legalized later with the tree's buffers.
set tap_master [$db findMaster BUFx12_ASAP7_75t_L]
set taps {}
set tap_nets {}
dict for {key sinks} $regions {
  lassign $key column band part
  lassign [centre $sinks] tap_x tap_y
  set count [llength $sinks]
  set tap [odb::dbInst_create $block $tap_master "clock_tap_${column}_${band}_$part"]
  [$tap findITerm VDD] connect [$block findNet VDD]
  [$tap findITerm VSS] connect [$block findNet VSS]
  $tap setLocation $tap_x $tap_y
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clock_tap_${column}_${band}_${part}_out"]
  $net setSigType CLOCK
  [$tap findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend taps $tap
  lappend tap_nets [$net getName]
  puts [format "clock_tree: region %d,%d,%d has %d registers, tap at (%.1f, %.1f)" $column $band $part $count \
    [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]]
}

# Build the trunk
# A root buffer under the north-centre pin drives a centre buffer in the gap between the slice
# rows, which drives one buffer per quadrant at the quadrant's middle, so the four trunk branches
# are of equal length. Each quadrant buffer drives the taps of its quadrant.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
proc trunk_buffer {block master name x y input} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

set pin_box [[$block findBTerm clk] getBBox]
set middle_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set middle_y [lindex $y_edges 2]
set root_net [trunk_buffer $block $trunk_master clock_root $middle_x [expr {[$core yMax] - 2 * $keepout}] $clock_net]
set centre_net [trunk_buffer $block $trunk_master clock_centre $middle_x $middle_y $root_net]
set quarter_x [expr {([$core xMax] - [$core xMin]) / 4}]
set quarter_y [expr {([$core yMax] - [$core yMin]) / 4}]
set quadrants [dict create]
foreach tap $taps {
  lassign [$tap getLocation] x y
  dict lappend quadrants [list [expr {$x < $middle_x ? "west" : "east"}] [expr {$y < $middle_y ? "south" : "north"}]] $tap
}
dict for {key members} $quadrants {
  lassign $key side half
  set x [expr {$side eq "west" ? $middle_x - $quarter_x : $middle_x + $quarter_x}]
  set y [expr {$half eq "south" ? $middle_y - $quarter_y : $middle_y + $quarter_y}]
  set net [trunk_buffer $block $trunk_master "clock_${half}_$side" $x $y $centre_net]
  foreach tap $members {
    [$tap findITerm A] connect $net
  }
  puts "clock_tree: $half-$side quadrant buffer drives [llength $members] taps"
}

# Build the region trees
# Only the tap nets and pclk are listed, so the trunk above the taps is kept as placed. The
# flow's cluster and buffer settings are passed on, since CTS_ARGS replaces them.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -balance_levels \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [concat $tap_nets [[[$block findBTerm pclk] getNet] getName]]]
puts "clock_tree: [llength $tap_nets] region trees and the pclk tree left to the tree builder"
