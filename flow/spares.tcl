# Spare cell clusters

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Find the flops and their common nets
set flops {}
set flop_masters [dict create]
set se_nets [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    lappend flops $inst
    dict incr flop_masters $master_name
    dict incr se_nets [[[$inst findITerm SE] getNet] getName]
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 811 "spares: no scan flops; run the scan swap first"
}
set common_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_masters] 0]
regexp {_(ASAP7_75t_\w+)$} $common_master -> vt
set scan_en_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $se_nets] 0]]

# Trace a clock net back to its port
proc clock_port { net } {
  for { set hop 0 } { $hop < 16 } { incr hop } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        set input $iterm
        break
      }
    }
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Pick the main clock net of each domain
set clock_loads [dict create]
set flop_domain [dict create]
foreach inst $flops {
  dict incr clock_loads [[[$inst findITerm CLK] getNet] getName]
}
set clock_net [dict create]
set best_loads [dict create clk 0 pclk 0]
dict for {name loads} $clock_loads {
  set port [clock_port [$block findNet $name]]
  dict set flop_domain $name $port
  if { [dict exists $best_loads $port] && $loads > [dict get $best_loads $port] } {
    dict set best_loads $port $loads
    dict set clock_net $port [$block findNet $name]
  }
}
foreach port {clk pclk} {
  if { ![dict exists $clock_net $port] } {
    utl::error FLW 812 "spares: no flop is clocked from $port"
  }
}

# Collect blocked areas around the banks
set margin [expr { 2 * $dbu }]
set blocked {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  lappend blocked [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
    [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

# Find the nearest free spot for a cluster
proc free_spot { x y core blocked rows dbu } {
  set edge [expr { 5 * $dbu / 2 }]
  set step [expr { $dbu / 2 }]
  for { set radius 0 } { $radius < 40 * $dbu } { incr radius $step } {
    set angles [expr { $radius == 0 ? 1 : 16 }]
    for { set k 0 } { $k < $angles } { incr k } {
      set px [expr { int($x + $radius * cos(6.2832 * $k / $angles)) }]
      set py [expr { int($y + $radius * sin(6.2832 * $k / $angles)) }]
      if { $px < [$core xMin] + $edge || $px > [$core xMax] - $edge
           || $py < [$core yMin] + $dbu || $py > [$core yMax] - $dbu } {
        continue
      }
      set free 1
      foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if { $px > $x0 - $edge && $px < $x1 + $edge && $py > $y0 - $dbu && $py < $y1 + $dbu } {
          set free 0
          break
        }
      }
      if { !$free } {
        continue
      }
      foreach row $rows {
        lassign $row x0 y0 x1 y1
        if { $py >= $y0 && $py < $y1 && $px > $x0 + $edge && $px < $x1 - $edge } {
          return [list $px $py]
        }
      }
    }
  }
  return {}
}

# Measure the worst distance from the core to a cluster
proc worst_gap { centres core dbu } {
  set worst [list 0 0 0]
  set step $dbu
  for { set y [$core yMin] } { $y <= [$core yMax] } { incr y $step } {
    for { set x [$core xMin] } { $x <= [$core xMax] } { incr x $step } {
      set nearest 1e18
      foreach centre $centres {
        set d [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
        if { $d < $nearest } {
          set nearest $d
        }
      }
      if { $nearest > [lindex $worst 0] } {
        set worst [list $nearest $x $y]
      }
    }
  }
  return $worst
}

# Find the anchors of the special clusters
set keep_buffers {}
set idle_flops {}
set status_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if { [regexp {keep_cell} $name] && [string match BUF* $master_name] } {
    lappend keep_buffers $inst
  }
  if { ![string match SDFH* $master_name] } {
    continue
  }
  if { [regexp {(idle_flag|ret_idle)\\?\[} $name] } {
    lappend idle_flops $inst
  }
  if { [regexp {(read_hold|response_data)\\?\[1\\?\]} $name] } {
    lappend status_flops $inst
  }
  if { [dict get $flop_domain [[[$inst findITerm CLK] getNet] getName]] == "pclk" } {
    lappend apb_flops $inst
  }
}
puts "spares: [llength $keep_buffers] keep buffers, [llength $idle_flops] idle bits,\
  [llength $status_flops] reserved status flops, [llength $apb_flops] pclk flops"

# Place hash clusters beside the keep buffers
# Each keep buffer gets one extra XOR2 within a few microns, so the respin's 16 XOR2 land right
# where the node bits leave the buffers.
set clusters {}
set served {}
foreach buffer $keep_buffers {
  if { [lsearch -exact $served $buffer] >= 0 } {
    continue
  }
  lassign [$buffer getLocation] bx by
  set group {}
  foreach other $keep_buffers {
    lassign [$other getLocation] ox oy
    if { [lsearch -exact $served $other] < 0 && hypot($ox - $bx, $oy - $by) < 6 * $dbu } {
      lappend group $other
    }
  }
  set sx 0
  set sy 0
  foreach member $group {
    lappend served $member
    lassign [$member getLocation] mx my
    incr sx $mx
    incr sy $my
  }
  set spot [free_spot [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }] $core $blocked $rows $dbu]
  lappend clusters [list hash $spot clk [list XOR2xp5 [llength $group]]]
}

# Place the clusters for the stray flag
proc centroid { insts } {
  set sx 0
  set sy 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  return [list [expr { $sx / [llength $insts] }] [expr { $sy / [llength $insts] }]]
}
# The OR of the eight idle bits takes a NOR2 and NAND2 tree; the flag itself takes a second
# flop and a few gates beside the status read path.
if { [llength $idle_flops] > 0 } {
  lassign [centroid $idle_flops] x y
  set spot [free_spot $x $y $core $blocked $rows $dbu]
  lappend clusters [list stray $spot clk {NOR2xp33 5 NAND2xp5 2 INVx1 1}]
}
if { [llength $status_flops] > 0 } {
  lassign [centroid $status_flops] x y
  set spot [free_spot $x $y $core $blocked $rows $dbu]
  lappend clusters [list status $spot clk {NAND2xp5 3 NOR2xp33 2 INVx1 2 AOI22xp5 1 SDFHx1 1}]
}

# Place the pclk cluster beside the APB flops
lassign [centroid $apb_flops] x y
lappend clusters [list apb [free_spot $x $y $core $blocked $rows $dbu] pclk {}]

# Lay a grid of clusters over the core
set pitch [expr { 18 * $dbu }]
set columns [expr { int(ceil(double([$core dx]) / $pitch)) }]
set lines [expr { int(ceil(double([$core dy]) / $pitch)) }]
for { set j 0 } { $j < $lines } { incr j } {
  for { set i 0 } { $i < $columns } { incr i } {
    set x [expr { [$core xMin] + int(($i + 0.5) * [$core dx] / $columns) }]
    set y [expr { [$core yMin] + int(($j + 0.5) * [$core dy] / $lines) }]
    set spot [free_spot $x $y $core $blocked $rows $dbu]
    if { $spot != {} } {
      lappend clusters [list grid $spot clk {}]
    }
  }
}

# Fill the gaps that the banks leave
set centres {}
foreach cluster $clusters {
  if { [lindex $cluster 1] != {} } {
    lappend centres [lindex $cluster 1]
  }
}
# Aim 1.5 um inside the 15 um reach, which detailed placement may use up.
set reach [expr { 13.5 * $dbu }]
while { 1 } {
  lassign [worst_gap $centres $core $dbu] gap x y
  if { $gap <= $reach } {
    break
  }
  set spot [free_spot $x $y $core $blocked $rows $dbu]
  if { $spot == {} || [lsearch -exact $centres $spot] >= 0 } {
    utl::warn FLW 813 [format "spares: %.1f um from (%.1f, %.1f) to the nearest free spot" \
      [expr { double($gap) / $dbu }] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    break
  }
  lappend clusters [list gap $spot clk {}]
  lappend centres $spot
}

# Look up the orientation of a row
proc row_orient { y rows } {
  foreach row $rows {
    if { [lindex $row 1] == $y } {
      return [lindex $row 4]
    }
  }
  return R0
}

# Size the gate set from the area target
set base_cells {NAND2xp5 NOR2xp33 XOR2xp5 AOI22xp5 AO22x1 INVx1}
set strong_cells {NAND2x1 NOR2x1 XOR2x1 AOI22x1 AO22x1 INVx2}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![string match TAPCELL* [$master getName]] } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
proc set_area { cells vt db dbu } {
  set area 0
  foreach cell $cells {
    set master [$db findMaster ${cell}_$vt]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
  return $area
}
# Aim at 2.5%, so the share stays above 2% once the tree and the repairs have added cells.
set share 0.025
set count [llength $clusters]
set fixed_area [expr { $count * [set_area {SDFHx1 TIELOx1} $vt $db $dbu] + [set_area {XOR2xp5} $vt $db $dbu] * 16 }]
set needed [expr { $share / (1 - $share) * $cell_area - $fixed_area }]
set pair_area [expr { [set_area $base_cells $vt $db $dbu] + [set_area $strong_cells $vt $db $dbu] }]
set copies [expr { max(1, int(ceil(2 * $needed / ($count * $pair_area)))) }]
puts "spares: $count clusters, $copies gate sets each"

# Build the clusters
# Join the supplies at creation, since global_connect skips dont_touch cells (ODB-0383)
set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set spare_area 0
set spare_cells [dict create]
set index 0
foreach cluster $clusters {
  lassign $cluster kind spot domain extras
  if { $spot == {} } {
    utl::warn FLW 814 "spares: no free spot for the $kind cluster"
    continue
  }
  set prefix "spare_${kind}_$index"
  incr index

  # List the cells
  set cells {}
  for { set k 0 } { $k < $copies } { incr k } {
    lappend cells {*}[expr { $k % 2 == 0 ? $base_cells : $strong_cells }]
  }
  foreach {cell number} $extras {
    lappend cells {*}[lrepeat $number $cell]
  }
  lappend cells SDFHx1

  # Stack the cells in short rows around the spot
  lassign $spot x y
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster ${cell}_$vt] getWidth]
  }
  set row_width [expr { 4 * $dbu }]
  set stack [expr { int(ceil(double($width) / $row_width)) }]
  set row_y [expr { ($y - [$core yMin]) / $row_height * $row_height + [$core yMin] - $stack / 2 * $row_height }]
  set start_x [expr { ($x - $row_width / 2 - [$core xMin]) / [$site getWidth] * [$site getWidth] + [$core xMin] }]
  set place_x $start_x
  set tie_net ""
  set ties {}
  set tie_nets {}
  set number [dict create]
  foreach cell $cells {
    set master [$db findMaster ${cell}_$vt]
    set kind_name [dict get {NAND2 nand NOR2 nor XOR2 xor AOI22 aoi AO22 mux INV inverter SDFH flop} [regsub {x[^x]*$} $cell ""]]
    dict incr number $kind_name
    set inst_name "$prefix.${kind_name}_[dict get $number $kind_name]"
    if { $cell == "SDFHx1" } {
      set inst_name [expr { [dict get $number $kind_name] == 1 ? "$prefix.flop" : "$prefix.flop_[dict get $number $kind_name]" }]
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    [$inst findITerm VDD] connect $vdd_net
    [$inst findITerm VSS] connect $vss_net
    if { $place_x + [$master getWidth] > $start_x + $row_width + [$site getWidth] * 8 } {
      set place_x $start_x
      incr row_y $row_height
    }
    $inst setLocation $place_x $row_y
    $inst setOrient [row_orient $row_y $rows]
    $inst setPlacementStatus PLACED
    incr place_x [$master getWidth]
    set spare_area [expr { $spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    dict incr spare_cells $cell

    # Tie the inputs low, one tie cell per gate set
    if { $tie_net == "" || [llength [$tie_net getITerms]] > 14 } {
      set tie_master [$db findMaster TIELOx1_$vt]
      dict incr number tie
      set tie [odb::dbInst_create $block $tie_master "$prefix.tie_[dict get $number tie]"]
      [$tie findITerm VDD] connect $vdd_net
      [$tie findITerm VSS] connect $vss_net
      lappend ties $tie
      $tie setLocation $place_x $row_y
      $tie setOrient [row_orient $row_y $rows]
      $tie setPlacementStatus PLACED
      incr place_x [$tie_master getWidth]
      set spare_area [expr { $spare_area + double([$tie_master getWidth]) * [$tie_master getHeight] / $dbu / $dbu }]
      dict incr spare_cells TIELOx1
      set tie_net [odb::dbNet_create $block "[$tie getName].low"]
      [$tie findITerm L] connect $tie_net
      lappend tie_nets $tie_net
    }
    if { $cell == "SDFHx1" } {
      set output_net [odb::dbNet_create $block "$inst_name.output"]
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect [dict get $clock_net $domain]
      [$inst findITerm SE] connect $scan_en_net
      [$inst findITerm QN] connect $output_net
      [$inst findITerm SI] connect $output_net
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }
    $inst setDoNotTouch 1
  }

  # Keep the ties and their nets
  foreach tie $ties {
    $tie setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
}

# Report
set share_now [expr { 100.0 * $spare_area / ($cell_area + $spare_area) }]
lassign [worst_gap $centres $core $dbu] gap
dict for {cell number} $spare_cells {
  puts "spares: $number x $cell"
}
puts [format "spares: %d clusters, %.1f um2, %.2f%% of cell area, worst distance %.1f um" \
  $index $spare_area $share_now [expr { $gap / $dbu }]]
