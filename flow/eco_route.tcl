# ECO placement and reroute

# A cell's footprint and place. The kit's LVT, RVT and SLVT twins differ only in their Vt layers,
# so a Vt swap moves no pin and needs no new wire.
proc eco_cell_state {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
  return [list $footprint {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_signal_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc eco_wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set signature ""
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    append signature [$wire getOpcode $index] " " [$wire getData $index] " "
  }
  return $signature
}

proc eco_box {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc eco_guide_signature {net} {
  set signature {}
  foreach guide [$net getGuides] {
    lappend signature [list [[$guide getLayer] getName] {*}[eco_box [$guide getBox]]]
  }
  return [lsort $signature]
}

# Record cells and signal nets
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[eco_signal_net $net]} {
      dict set nets [$net getName] [eco_net_pins $net]
    }
  }
  puts "eco: snapshot of [dict size $cells] cells and [dict size $nets] signal nets"
  return [list $cells $nets]
}

# List cells added, resized or moved
proc eco_changed_cells {snapshot} {
  set cells [lindex $snapshot 0]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne [eco_cell_state $inst]} {
      lappend changed $inst
    }
  }
  return $changed
}

# List nets whose pins changed or moved, and nets that the edits left without a wire
# A Vt swap moves no pin, so its cell counts as unchanged, but the resizer's swap destroys the
# wires of the cell's nets: on signoff-12's second ECO run, 23 swaps by repair_timing left 66
# nets without a wire and outside the reroute, and the stage ended with them unrouted.
proc eco_changed_nets {snapshot} {
  set nets [lindex $snapshot 1]
  set moved [dict create]
  foreach inst [eco_changed_cells $snapshot] {
    dict set moved [$inst getName] 1
  }
  set changed {}
  set unwired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![eco_signal_net $net]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
      lappend changed $net
      continue
    }
    set found 0
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set found 1
        break
      }
    }
    if {!$found && [$net getWire] eq "NULL"
        && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      set found 1
      incr unwired
    }
    if {$found} {
      lappend changed $net
    }
  }
  puts "eco: [llength $changed] changed nets, $unwired of them with their pins unchanged but no wire"
  return $changed
}

# Legalize new and resized cells
# Every other placed cell is locked for the placer and set back to PLACED afterwards, so that
# the wires on it stay valid.
proc eco_place {snapshot} {
  set free [dict create]
  foreach inst [eco_changed_cells $snapshot] {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [dict size $free] cells free to move, [llength $locked] locked"

  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set status [catch {detailed_placement} message]

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    error "eco: detailed placement failed: $message"
  }
  eco_clear_clock_pins [eco_changed_cells $snapshot]
  check_placement -verbose
}

# Keep new and moved cells' pins out from under clock wires
# The clock nets keep their wires through the ECO, and the placer does not see wires. A cell
# that it puts under a clock net's M2 wire can have its pin's only on-grid access there: on
# signoff-12's database two hold buffers (BUFx2, output stub under a register gate's leaf wire)
# were left with one M2 short each in every whole-block round, four rounds running. Each changed
# cell with a signal pin's M1 shape under a clock net's M2 shape is moved to the nearest free
# place, within three rows and forty sites, where no pin is under one.
proc eco_clock_m2_bands {height} {
  set block [ord::get_db_block]
  set m2 [[[ord::get_db] getTech] findLayer M2]
  set bands [dict create]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set boxes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] eq $m2} {
                lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                  [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
              }
            }
          } elseif {[$shape getTechLayer] eq $m2} {
            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m2} {
              lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          }
        } elseif {[$sbox getTechLayer] eq $m2} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set band [expr {$y0 / $height}]} {$band <= $y1 / $height} {incr band} {
        dict lappend bands $band $box
      }
      incr count
    }
  }
  puts "eco: $count M2 shapes of clock nets read"
  return $bands
}

# A master's signal pins' M1 shapes, placed with their lower left corner at x y in an orientation,
# but for the pins named in skip
proc eco_pin_boxes {master x y orient skip} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in $skip} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "M1"} {
          continue
        }
        set bx0 [$box xMin]
        set by0 [$box yMin]
        set bx1 [$box xMax]
        set by1 [$box yMax]
        switch $orient {
          R0 { set box [list [expr {$x + $bx0}] [expr {$y + $by0}] [expr {$x + $bx1}] [expr {$y + $by1}]] }
          MX { set box [list [expr {$x + $bx0}] [expr {$y + $height - $by1}] [expr {$x + $bx1}] [expr {$y + $height - $by0}]] }
          MY { set box [list [expr {$x + $width - $bx1}] [expr {$y + $by0}] [expr {$x + $width - $bx0}] [expr {$y + $by1}]] }
          R180 { set box [list [expr {$x + $width - $bx1}] [expr {$y + $height - $by1}] [expr {$x + $width - $bx0}] [expr {$y + $height - $by0}]] }
          default { error "eco: no pin transform for orientation $orient" }
        }
        lappend boxes [list [$mterm getName] {*}$box]
      }
    }
  }
  return $boxes
}

# The first pin of a placed master that lies under a clock net's M2 shape, or ""
proc eco_pin_under_clock {bands height master x y orient skip} {
  foreach pin [eco_pin_boxes $master $x $y $orient $skip] {
    lassign $pin name px0 py0 px1 py1
    for {set band [expr {$py0 / $height}]} {$band <= $py1 / $height} {incr band} {
      if {![dict exists $bands $band]} {
        continue
      }
      foreach box [dict get $bands $band] {
        lassign $box cx0 cy0 cx1 cy1
        if {$px0 < $cx1 && $cx0 < $px1 && $py0 < $cy1 && $cy0 < $py1} {
          return $name
        }
      }
    }
  }
  return ""
}

proc eco_clear_clock_pins {cells} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "eco: the block has no rows"
  }
  set height [[[lindex $rows 0] getSite] getHeight]
  set bands [eco_clock_m2_bands $height]

  # A pin on a clock net meets that net's own wire, and is left out
  set blocked {}
  set skips [dict create]
  foreach inst $cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set skip {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend skip [[$iterm getMTerm] getName]
      }
    }
    dict set skips [$inst getName] $skip
    set box [$inst getBBox]
    set pin [eco_pin_under_clock $bands $height [$inst getMaster] [$box xMin] [$box yMin] [$inst getOrient] $skip]
    if {$pin ne ""} {
      lappend blocked $inst
      puts "eco: [$inst getName]/$pin lies under a clock wire on M2"
    }
  }
  puts "eco: [llength $blocked] of [llength $cells] changed cells have a pin under a clock wire on M2"
  if {[llength $blocked] == 0} {
    return
  }

  # Every placed cell's span in each row band
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    for {set band [expr {[$box yMin] / $height}]} {$band < ([$box yMax] + $height - 1) / $height} {incr band} {
      dict lappend taken $band [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set rows_by_band [dict create]
  foreach row $rows {
    set origin [$row getOrigin]
    dict lappend rows_by_band [expr {[lindex $origin 1] / $height}] $row
  }

  set sites 40
  set row_span 3
  set moved 0
  set left {}
  foreach inst $blocked {
    set master [$inst getMaster]
    set width [$master getWidth]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set band [expr {$y / $height}]
    set name [$inst getName]
    set best {}
    for {set row_band [expr {$band - $row_span}]} {$row_band <= $band + $row_span} {incr row_band} {
      if {![dict exists $rows_by_band $row_band]} {
        continue
      }
      set spans {}
      if {[dict exists $taken $row_band]} {
        set spans [dict get $taken $row_band]
      }
      foreach row [dict get $rows_by_band $row_band] {
        lassign [$row getOrigin] row_x row_y
        set step [$row getSpacing]
        set count [$row getSiteCount]
        set orient [$row getOrient]
        set first [expr {($x - $row_x) / $step - $sites}]
        for {set site [expr {max(0, $first)}]} {$site <= min($count - 1, $first + 2 * $sites)} {incr site} {
          set cx [expr {$row_x + $site * $step}]
          if {$cx + $width > $row_x + $count * $step} {
            break
          }
          set cost [expr {abs($cx - $x) + abs($row_y - $y)}]
          if {[llength $best] > 0 && $cost >= [lindex $best 0]} {
            continue
          }
          set free 1
          foreach span $spans {
            lassign $span sx0 sx1 owner
            if {$owner ne $name && $cx < $sx1 && $sx0 < $cx + $width} {
              set free 0
              break
            }
          }
          if {!$free || [eco_pin_under_clock $bands $height $master $cx $row_y $orient \
                           [dict get $skips $name]] ne ""} {
            continue
          }
          set best [list $cost $cx $row_y $orient]
        }
      }
    }
    if {[llength $best] == 0} {
      lappend left $name
      puts "eco: $name left in place, no free place within $row_span rows and $sites sites keeps its pins\
        from under clock wires"
      continue
    }
    lassign $best cost cx cy orient
    # Take the old span out and put the new one in
    set old_band $band
    set kept {}
    foreach span [dict get $taken $old_band] {
      if {[lindex $span 2] ne $name} {
        lappend kept $span
      }
    }
    dict set taken $old_band $kept
    dict lappend taken [expr {$cy / $height}] [list $cx [expr {$cx + $width}] $name]
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    set check [$inst getBBox]
    if {[$check xMin] != $cx || [$check yMin] != $cy} {
      error "eco: $name was placed at [$check xMin] [$check yMin], not at $cx $cy"
    }
    incr moved
    puts [format "eco: %s moved by %.3f um in x and %.3f um in y, its pins clear of clock wires" \
      $name [expr {($cx - $x) / double([$block getDefUnits])}] [expr {($cy - $y) / double([$block getDefUnits])}]]
  }
  puts "eco: $moved cells moved from under clock wires, [llength $left] left in place"
  return $left
}

# Find pins that no guide reaches
proc eco_unguided_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [eco_box [$iterm getBBox]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName] [eco_box [$bterm getBBox]]
  }
  if {[llength $pins] < 4} {
    return {}
  }
  set guides [lmap guide [$net getGuides] {eco_box [$guide getBox]}]
  set unguided {}
  foreach {name pin} $pins {
    lassign $pin x0 y0 x1 y1
    set reached 0
    foreach guide $guides {
      lassign $guide gx0 gy0 gx1 gy1
      if {$x0 <= $gx1 && $x1 >= $gx0 && $y0 <= $gy1 && $y1 >= $gy0} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend unguided $name
    }
  }
  return $unguided
}

proc eco_detailed_route {} {
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 {*}$arguments
  return [detailed_route_num_drvs]
}

# The pin that stopped the detailed router with DRT-1231
# The error reaches Tcl as its code only; the pin is named in the session's log.
proc eco_pin_without_access {} {
  set found ""
  set latest -1
  foreach log [glob -nocomplain [file join $::env(LOG_DIR) *.log]] {
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] > 0 && [file mtime $log] >= $latest} {
      set latest [file mtime $log]
      set found [lindex $pins end]
    }
  }
  return $found
}

# Route in detail, again after DRT-1231
# The router can stop with DRT-1231 (a pin without an access point) on a cell that the edits
# did not touch: on the route-3 database it stopped so in its third iteration, twice at the same
# flop. The first time, the wires of every net on that cell are destroyed; the second time, every
# signal wire, and the route starts again from the guides alone.
proc eco_detailed_route_retried {} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    if {![catch {eco_detailed_route} result]} {
      return $result
    }
    if {![string match *DRT-1231* $result] || $attempt == 3} {
      error $result
    }
    set pin [eco_pin_without_access]
    if {$pin eq ""} {
      error "eco: the router stopped with DRT-1231, and no log names the pin"
    }
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: the router stopped with DRT-1231 at $pin, which the database lacks"
    }
    if {$attempt == 1} {
      set inst [$iterm getInst]
      set destroyed 0
      foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [eco_signal_net $net] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "eco: DRT-1231 at $pin, $destroyed wires of [$inst getName] destroyed, routing again"
    } else {
      puts "eco: DRT-1231 at $pin again, [eco_destroy_signal_wires] signal wires destroyed,\
        routing again"
    }
  }
}

proc eco_destroy_signal_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[eco_signal_net $net] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Reroute the changed nets
# Call it after global_route -start_incremental and the edits, with the nets whose pins changed
# or moved. Their wires are destroyed, the incremental global route gives them new guides, and
# the detailed router routes them among the wires that are kept. It fails when the router
# leaves a violation or an unrouted net.
# No extraction may run in the session before it. After one, the detailed router found the
# pins of untouched nets unconnected and stopped with DRT-0206.
proc eco_reroute {nets} {
  set block [ord::get_db_block]

  # Refresh pin access
  # The global router reaches a pin through its access points, kept from the base run. A
  # resized cell has none for its new master, and its nets got guides that missed the pin.
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  log_cmd pin_access {*}$arguments

  # Destroy the changed wires
  set changed [dict create]
  set destroyed 0
  foreach net $nets {
    dict set changed [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength $nets] changed nets, $destroyed of their wires destroyed"

  # Hold the other wires aside
  # Ending an incremental global route that was started in a fresh session destroys every
  # net's wire. The kept wires are detached for it and attached again afterwards.
  set held {}
  set kept [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco_signal_net $net]} {
      dict set kept [$net getName] [list [eco_wire_signature $net] [eco_guide_signature $net]]
      $wire detach
      lappend held $net $wire
    }
  }
  puts "eco: [dict size $kept] wires held aside"

  # Route the changed nets globally
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt

  # Attach the kept wires
  set reguided 0
  foreach {net wire} $held {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
    if {[eco_guide_signature $net] ne [lindex [dict get $kept [$net getName]] 1]} {
      incr reguided
    }
  }
  puts "eco: kept wires attached again, $reguided of their nets have new guides"

  # Check the changed nets' guides
  set unguided 0
  foreach net $nets {
    set pins [eco_unguided_pins $net]
    if {[llength $pins] > 0} {
      puts "eco: net [$net getName] has no guide at [join $pins {, }]"
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco: $unguided changed nets have no guide to a pin, detailed route not started"
  }
  puts "eco: every changed net has guides to its pins"

  # Route in detail
  # With ECO_REROUTE_ALL, every signal net is routed again from its guides. On rmp that takes
  # about as long as the incremental route, whose third iteration stopped with DRT-1231 on
  # route-3, and its result does not depend on that fault.
  if {[env_var_equals ECO_REROUTE_ALL 1]} {
    puts "eco: [eco_destroy_signal_wires] signal wires destroyed, guides kept"
  }
  set violations [eco_detailed_route_retried]
  puts "eco: detailed route left $violations violations"

  # Repair antennas
  # Rerouted nets can break the antenna rules again, so the flow's repair loop runs here too.
  if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
      && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set round 0
    while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
      repair_antennas
      set violations [eco_detailed_route_retried]
      incr round
      puts "eco: antenna round $round, detailed route left $violations violations"
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

  # Count the rerouted nets
  set rerouted {}
  dict for {name signature} $kept {
    if {[lindex $signature 0] ne [eco_wire_signature [$block findNet $name]]} {
      lappend rerouted $name
    }
  }
  puts "eco: router routed [llength $nets] changed nets and rerouted [llength $rerouted] of\
    [dict size $kept] kept nets"
  foreach name [lrange $rerouted 0 19] {
    puts "eco:   kept net rerouted: $name"
  }

  # Place fill and connect supplies
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  # Judge the route
  set routed [design_is_routed -verbose]
  if {$violations > 0 || !$routed} {
    set state [expr {$routed ? "every net routed" : "unrouted nets left"}]
    error "eco: route not clean, $violations violations, $state"
  }
  puts "eco: route clean, 0 violations, every net routed"
}
