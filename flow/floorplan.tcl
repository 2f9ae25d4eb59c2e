# Eresma-RMP floorplan

# Read the outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Release the kept flops
# The floorplan's dead logic removal has run, and they must now be free for scan and the tree.
set released 0
foreach inst [$block getInsts] {
  if {[string match *_keep [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "floorplan: $released kept flops released"

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Find the banks
# Lane j writes bank j (element bit 3 low) and bank j+8 (high).
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  if {![regexp {lane\\?\[(\d+)\\?\]\..*u_bank_(low|high)} [$inst getName] -> lane half]} {
    utl::error FLW 901 "floorplan: bank [$inst getName] names no lane"
  }
  dict set banks $lane $half $inst
}
if {[dict size $banks] != 8} {
  utl::error FLW 902 "floorplan: found banks for [dict size $banks] lanes, not 8"
}
set bank_master [[dict get $banks 0 low] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Size the bands
# Bank origins sit on a 2.16 um grid from the core origin, a whole number of rows (0.27 um)
# and of M4 tracks (0.048 um), so the pins on the banks' west edges stay on track. The two banks
# of a slice stand 28.08 um apart (104 rows), so no row fits between them. The south band keeps
# about 35 um for the request path, and 4.32 um of logic (16 rows) plus the keep-outs separate
# the two slice rows.
set grid 2.16
set site 0.054
set keepout 1.08
set south_band 35.0
set row_gap 4.32
set pair_pitch [snap_up $bank_height $grid]
set stack_height [expr {$pair_pitch + $bank_height}]
set south_row_y [expr {$core_y0 + [snap_up [expr {$south_band + $keepout}] $grid]}]
set north_row_y [expr {$south_row_y + [snap_up [expr {$stack_height + 2 * $keepout + $row_gap}] $grid]}]
set north_band [expr {$core_y1 - $north_row_y - $stack_height - $keepout}]
puts [format "floorplan: slice rows at y %.3f and %.3f um, north band %.3f um" $south_row_y $north_row_y $north_band]
if {$north_band < 10.0} {
  utl::error FLW 903 "floorplan: north band of $north_band um is too small for the registers"
}

# Size the columns
# Each column is an 8 um logic channel (write steering, read mux, scoreboard slice), the west
# keep-out, the bank and the east keep-out. The rest of the width goes 3:2 to the west edge,
# where the drain registers and skid sit, and to the east edge, where R1 sits.
set channel [snap_up 8.0 $site]
set column_pitch [snap_up [expr {$channel + 2 * $keepout + $bank_width}] $site]
set spare_width [expr {$core_x1 - $core_x0 - 4 * $column_pitch}]
if {$spare_width < 0} {
  utl::error FLW 904 "floorplan: the core is [expr {-$spare_width}] um too narrow for four slice columns"
}
set west_strip [expr {round(0.6 * $spare_width / $site) * $site}]
puts [format "floorplan: column pitch %.3f um, channel %.3f um, west strip %.3f um, east strip %.3f um" \
  $column_pitch $channel $west_strip [expr {$spare_width - $west_strip}]]

# Place the banks
# Lanes 0 to 3 form the north row, lanes 4 to 7 the south row, column j mod 4 from the west.
# Every bank keeps R0, so its pins face the channel on its west side.
set bank_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend bank_x [expr {$core_x0 + $west_strip + $column * $column_pitch + $channel + $keepout}]
}
dict for {lane halves} $banks {
  set x [lindex $bank_x [expr {$lane % 4}]]
  set y [expr {$lane < 4 ? $north_row_y : $south_row_y}]
  dict for {half inst} $halves {
    set bank_y [expr {$half eq "low" ? $y : $y + $pair_pitch}]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($bank_y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: lane %d %s bank at (%.3f, %.3f)" $lane $half $x $bank_y]
  }
}
set south_row_top [expr {$south_row_y + $stack_height}]
set north_row_top [expr {$north_row_y + $stack_height}]

# Pin placement procedures
proc bus_bits {block name {first 0} {count -1}} {
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 905 "floorplan: no port $name"
  }
  set bits [lsort -integer -index 0 $bits]
  if {$count < 0} {
    set count [expr {[llength $bits] - $first}]
  }
  return [lmap pair [lrange $bits $first [expr {$first + $count - 1}]] {lindex $pair 1}]
}

proc on_track {block layer coordinate vertical} {
  global track_origin track_step
  set key $layer,$vertical
  if {![info exists track_step($key)]} {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set track_origin($key) [lindex $tracks 0]
    set track_step($key) [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set index [expr {round(($coordinate * $dbu - $track_origin($key)) / double($track_step($key)))}]
  return [expr {($track_origin($key) + $index * $track_step($key)) / double($dbu)}]
}

# Spread pins evenly along a stretch of the east or west edge, M4 and M6 in turn.
proc place_side {block x names low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set width [expr {$index % 2 ? 0.032 : 0.024}]
    set y [on_track $block $layer [expr {$low + ($index + 0.5) * $step}] 0]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.192 $width] -force_to_die_boundary
    incr index
  }
  return $step
}

# Spread pins evenly along a stretch of the north edge on M5.
proc place_north {block y names low high} {
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set x [on_track $block M5 [expr {$low + ($index + 0.5) * $step}] 1]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
  return $step
}

# Group the lanes
set drain_lane {}
set return_lane {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend drain_lane [concat [bus_bits $block drain_data [expr {64 * $lane}] 64] [bus_bits $block drain_we $lane 1]]
  lappend return_lane [concat [bus_bits $block ret_valid $lane 1] [bus_bits $block ret_data [expr {64 * $lane}] 64] \
    [bus_bits $block ret_tag [expr {11 * $lane}] 11] [bus_bits $block ret_node [expr {4 * $lane}] 4]]
}

# Split the south half of each side
# Descriptors and indices (west) and requests (east) fill the south half from its bottom up. The
# lanes of the south slice row take the rest of that row, so both groups get the same pin pitch.
set west_south {}
foreach name {desc_valid desc_ready desc_base desc_stride desc_indexed desc_count desc_mask desc_id idx_valid idx_ready idx_data} {
  set west_south [concat $west_south [bus_bits $block $name]]
}
set east_south {}
foreach name {req_valid req_addr req_tag req_node} {
  set east_south [concat $east_south [bus_bits $block $name]]
}
set low_end [expr {$core_y0 + 0.5}]
set middle [expr {$die_height / 2}]
set west_lanes [expr {4 * [llength [lindex $drain_lane 4]]}]
set east_lanes [expr {4 * [llength [lindex $return_lane 4]]}]
set west_split [expr {$low_end + ($south_row_top - $low_end) * [llength $west_south] / double([llength $west_south] + $west_lanes)}]
set east_split [expr {$low_end + ($south_row_top - $low_end) * [llength $east_south] / double([llength $east_south] + $east_lanes)}]
foreach split [list $west_split $east_split] {
  if {$split > $middle || $split < $south_row_y} {
    utl::error FLW 906 "floorplan: pin split at $split um leaves the south half or the slice row"
  }
}

# Place the west pins
set west_steps {}
lappend west_steps [place_side $block 0 $west_south $low_end $west_split]
set quarter [expr {($south_row_top - $west_split) / 4}]
for {set lane 4} {$lane < 8} {incr lane} {
  set low [expr {$west_split + ($lane - 4) * $quarter}]
  lappend west_steps [place_side $block 0 [lindex $drain_lane $lane] $low [expr {$low + $quarter}]]
}
set drain_control [concat [bus_bits $block drain_valid] [bus_bits $block drain_ready] [bus_bits $block drain_id] [bus_bits $block drain_last]]
place_side $block 0 $drain_control [expr {$south_row_top + $keepout}] [expr {$north_row_y - $keepout}]
set quarter [expr {$stack_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set low [expr {$north_row_y + $lane * $quarter}]
  lappend west_steps [place_side $block 0 [lindex $drain_lane $lane] $low [expr {$low + $quarter}]]
}

# Place the east pins
set east_steps {}
lappend east_steps [place_side $block $die_width $east_south $low_end $east_split]
set quarter [expr {($south_row_top - $east_split) / 4}]
for {set lane 4} {$lane < 8} {incr lane} {
  set low [expr {$east_split + ($lane - 4) * $quarter}]
  lappend east_steps [place_side $block $die_width [lindex $return_lane $lane] $low [expr {$low + $quarter}]]
}
set quarter [expr {$stack_height / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set low [expr {$north_row_y + $lane * $quarter}]
  lappend east_steps [place_side $block $die_width [lindex $return_lane $lane] $low [expr {$low + $quarter}]]
}

# Place the north pins
# clk stands alone at the centre. The clk-side test pins lie west of it and the pclk side east.
set centre [on_track $block M5 [expr {$die_width / 2}] 1]
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
set north_west [concat [bus_bits $block scan_in] [bus_bits $block scan_out] [bus_bits $block scan_en] [bus_bits $block rst_n]]
place_north $block $die_height $north_west [expr {$centre - 24.0}] [expr {$centre - 2.0}]
set north_east [concat [bus_bits $block pclk] [bus_bits $block presetn]]
foreach name {apb_sel apb_enable apb_write apb_addr apb_wdata apb_rdata apb_ready apb_slverr} {
  set north_east [concat $north_east [bus_bits $block $name]]
}
place_north $block $die_height $north_east [expr {$centre + 2.0}] [expr {$centre + 40.0}]

# Report the pin density
# Pins alternate between M4 (0.048 um pitch) and M6 (0.064 um pitch), so each layer sees every
# second pin and needs twice the step between them.
set west_pins 0
set east_pins 0
set north_pins 0
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box xMin] == 0} {
    incr west_pins
  } elseif {[$box xMax] == [$die xMax]} {
    incr east_pins
  } elseif {[$box yMax] == [$die yMax]} {
    incr north_pins
  }
}
set edge [expr {$core_y1 - $core_y0}]
set tracks [expr {int($edge / 0.048) + int($edge / 0.064)}]
set west_step [tcl::mathfunc::min {*}$west_steps]
set east_step [tcl::mathfunc::min {*}$east_steps]
puts "floorplan: west $west_pins pins, east $east_pins, north $north_pins, of [llength [$block getBTerms]]"
puts [format "floorplan: %d M4 and M6 tracks along each %.3f um side" $tracks $edge]
puts [format "floorplan: closest pins on one layer %.3f um west (%.1f M4 tracks), %.3f um east (%.1f M4 tracks)" \
  [expr {2 * $west_step}] [expr {2 * $west_step / 0.048}] [expr {2 * $east_step}] [expr {2 * $east_step / 0.048}]]
if {$west_pins + $east_pins + $north_pins != [llength [$block getBTerms]]} {
  utl::error FLW 907 "floorplan: [expr {[llength [$block getBTerms]] - $west_pins - $east_pins - $north_pins}] pins are off the edges"
}
if {2 * $west_step < 3 * 0.064 || 2 * $east_step < 3 * 0.064} {
  utl::error FLW 908 "floorplan: pins closer than three M6 tracks on one layer"
}
