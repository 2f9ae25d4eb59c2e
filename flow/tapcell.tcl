# Well taps

# Cut the rows and place taps
# Taps stand 25 um apart in a checkerboard, so no cell is more than about 13 um from a tap
# against the kit's 30 um. Row pieces shorter than 2.16 um beside the bank keep-outs are
# removed, since a cell there would have no tap in reach.
set keepout_x $::env(MACRO_ROWS_HALO_X)
set keepout_y $::env(MACRO_ROWS_HALO_Y)
puts "tapcell: $::env(TAP_CELL_NAME), 25 um apart, bank keep-outs $keepout_x x $keepout_y um"
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $keepout_x \
  -halo_width_y $keepout_y \
  -row_min_width 2.16

# Check the reach of every row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend taps $y [expr {$x + [[$inst getMaster] getWidth] / 2}]
}
set rows 0
set far_rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set y [$box yMin]
  set inside {}
  if {[dict exists $taps $y]} {
    foreach tap [dict get $taps $y] {
      if {$tap >= [$box xMin] && $tap <= [$box xMax]} {
        lappend inside $tap
      }
    }
  }
  if {![llength $inside]} {
    incr far_rows
    continue
  }
  set worst 0
  foreach x [list [$box xMin] [$box xMax]] {
    set nearest [tcl::mathfunc::min {*}[lmap tap $inside {expr {abs($tap - $x)}}]]
    set worst [expr {max($worst, $nearest)}]
  }
  set sorted [lsort -integer $inside]
  foreach left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
    set worst [expr {max($worst, ($right - $left) / 2)}]
  }
  if {$worst > $reach} {
    incr far_rows
  }
}
puts "tapcell: [dict size $taps] tapped row heights, $rows rows, $far_rows rows with a point beyond 30 um of a tap"
if {$far_rows > 0} {
  utl::error FLW 921 "tapcell: $far_rows rows are out of reach of a tap"
}
