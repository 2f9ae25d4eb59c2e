# Outline from the synthesized area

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

# Size the die
# The die is 1.6 times as tall as it is wide and steps by ten sites (0.54 um), so its height
# stays on the manufacturing grid. The 2.16 um margin is a whole number of sites, rows and M4
# tracks, which keeps the banks on the placement grid with their pins on track. The width whose
# starting utilization comes nearest 52% is taken.
set margin 2.16
set step 0.54
set target 0.52
set estimate [expr {sqrt($total / $target / 1.6) + 2 * $margin}]
set best {}
for {set offset -3} {$offset <= 3} {incr offset} {
  set width [expr {(floor($estimate / $step) + $offset) * $step}]
  set height [expr {1.6 * $width}]
  set core_width [expr {$width - 2 * $margin}]
  set core_height [expr {floor(($height - 2 * $margin) / 0.27 + 1e-9) * 0.27}]
  set utilization [expr {$total / ($core_width * $core_height)}]
  if {$best eq "" || abs($utilization - $target) < abs([lindex $best 4] - $target)} {
    set best [list $width $height $core_width $core_height $utilization]
  }
}
lassign $best width height core_width core_height utilization

# The bank frame needs a core of at least 169 um: the south band, two slice rows with their
# keep-outs, the gap between them and a small north band.
if {$core_height < 169.0} {
  utl::error FLW 941 [format "outline: core height %.1f um is below the bank frame" $core_height]
}

# Hand the outline to the floorplan
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%% at the start" \
  $width $height $core_width $core_height [expr {100 * $utilization}]]

# Hold the keep-list cells
source $::env(FLOW_SCRIPTS)/keep_cells.tcl
