# Starting utilization

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Add up the cells
# Every flop becomes the scan flop of the same drive and flavour after the floorplan, and spares
# add 2% of the cell area after global placement, so both count from the start.
set cells 0
set flops 0
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN?x(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    incr flops
    set twin [$db findMaster SDFHx${drive}_$flavour]
    set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
  }
}
set spare_area [expr {0.02 * ($cell_area + $scan_area)}]
set total [expr {$cell_area + $scan_area + $spare_area + $macro_area}]
puts "outline: $cells cells ($flops flops)"
puts [format "outline: cells %.1f um2, scan %.1f, spares %.1f, banks %.1f" $cell_area $scan_area $spare_area $macro_area]

# Report the starting utilization
# The outline was fixed at RTL freeze from a 52% starting utilization (DIE_AREA and CORE_AREA in
# config.mk). The floorplan check holds the die to it.
set target 0.52
lassign $::env(DIE_AREA) die_x0 die_y0 width height
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set utilization [expr {$total / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% at the start (target %.0f%%)" \
  $width $height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] [expr {100 * $utilization}] [expr {100 * $target}]]

# Hold the keep-list cells
source $::env(FLOW_SCRIPTS)/keep_cells.tcl
