# Respin reroute: only the changed nets, every other wire held as it is
#
# Sourced at the end of each respin step's edit script, after the timing ECO's eco_route.tcl,
# whose eco_reroute it replaces for that step. The timing ECO routes every signal net again from
# its guides; a metal-only respin should change no wire that its edits do not need. Here every
# kept net is made special for the detailed route, and its shapes near the changed nets are
# copied into a special wire, so that the router sees them as fixed metal and routes the changed
# nets alone; afterwards the special wires are removed and the kept wires attached again, as
# they were.
#
# Wire shapes come from the database's path iterator (segments and vias) and, for the patches
# that the router writes as RECT, from the wire's opcodes, which the iterator leaves out.

# The tech layer of each layer number, for the opcodes' layer field
proc respin_layers_by_number {} {
  set layers [dict create]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    dict set layers [$layer getNumber] $layer
  }
  return $layers
}

# Copy the shapes of a wire that lie in the marked bins into a new special wire of its net
# Returns the special wire (NULL when no shape lies there) and its shape count. A patch is coded
# as a path opcode with its layer, the point's X and Y, then RECT and three operands (the
# corners' offsets from the point); any other order is an error, so that no patch is lost unseen.
proc respin_copy_wire {net wire layers bins} {
  set boxes {}
  set vias {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![respin_in_bins $bins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          error "respin: a via of [$net getName] has no definition"
        }
        lappend vias $via {*}[$shape getViaXY]
      } else {
        lappend boxes [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 0x1f) != 14} {
      continue
    }
    set opcodes [lmap offset {-3 -2 -1 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 0x1f}}]
    if {$opcodes ne {0 4 5 11 11 11}} {
      error "respin: a patch of [$net getName] at opcode $index is coded as $opcodes"
    }
    set layer [dict get $layers [$wire getData [expr {$index - 3}]]]
    set x [$wire getData [expr {$index - 2}]]
    set y [$wire getData [expr {$index - 1}]]
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx0 dy0 dx1 dy1
    set box [list [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    if {[respin_in_bins $bins {*}$box]} {
      lappend boxes $layer {*}$box
    }
  }
  set count [expr {[llength $boxes] / 5 + [llength $vias] / 3}]
  if {$count == 0} {
    return [list NULL 0]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach {layer x0 y0 x1 y1} $boxes {
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
  }
  foreach {via x y} $vias {
    odb::dbSBox_create $swire $via $x $y NONE
  }
  return [list $swire $count]
}

# The area that the changed nets may be routed in: each net's guides and pins, widened by a
# margin, as marked bins of a grid. The router keeps a net's wires to its guides, widened by a
# few global-route cells (about 1 um each here) when it repairs; 10 um is several times that.
set ::respin_route_margin_um 10.0
set ::respin_bin_um 2.0

proc respin_bin_size {} {
  return [expr {round($::respin_bin_um * [[ord::get_db_block] getDefUnits])}]
}

proc respin_route_bins {nets} {
  set margin [expr {round($::respin_route_margin_um * [[ord::get_db_block] getDefUnits])}]
  set size [respin_bin_size]
  set bins [dict create]
  foreach net $nets {
    set boxes [lmap guide [$net getGuides] {eco_box [$guide getBox]}]
    foreach iterm [$net getITerms] {
      lappend boxes [eco_box [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [eco_box [$bterm getBBox]]
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set i [expr {($x0 - $margin) / $size}]} {$i <= ($x1 + $margin) / $size} {incr i} {
        for {set j [expr {($y0 - $margin) / $size}]} {$j <= ($y1 + $margin) / $size} {incr j} {
          dict set bins $i,$j 1
        }
      }
    }
  }
  puts "respin: the changed nets may be routed in [dict size $bins] bins of $::respin_bin_um um"
  return $bins
}

proc respin_in_bins {bins x0 y0 x1 y1} {
  set size [respin_bin_size]
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      if {[dict exists $bins $i,$j]} {
        return 1
      }
    }
  }
  return 0
}

# The box of a wire's path points, from its X and Y opcodes (dbWire getBBox does not reach Tcl),
# widened by a micron for the wires' ends and patches
proc respin_wire_box {wire} {
  set xs {}
  set ys {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    switch [expr {[$wire getOpcode $index] & 0x1f}] {
      4 { lappend xs [$wire getData $index] }
      5 { lappend ys [$wire getData $index] }
    }
  }
  if {[llength $xs] == 0 || [llength $ys] == 0} {
    error "respin: a wire of [[$wire getNet] getName] has no points"
  }
  set end [[ord::get_db_block] getDefUnits]
  return [list [expr {[tcl::mathfunc::min {*}$xs] - $end}] [expr {[tcl::mathfunc::min {*}$ys] - $end}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $end}] [expr {[tcl::mathfunc::max {*}$ys] + $end}]]
}

# Hold every routed signal net that is not in the list as a special net
# The shapes of a held net that lie in the changed nets' bins are copied into a special wire, so
# that the router routes around them; the rest are left out, since no new wire comes near them.
# The router checks each part of the block against the shapes in it: with every held shape
# copied, its first pass on rmp (63 changed nets) went as slowly as a full route's.
# Returns the held nets with their detached wires and special wires (or NULL).
proc respin_hold_wires {changed bins} {
  set layers [respin_layers_by_number]
  set held {}
  set shapes 0
  set near 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![eco_signal_net $net] || [dict exists $changed [$net getName]]} {
      continue
    }
    set swire NULL
    if {[respin_in_bins $bins {*}[respin_wire_box $wire]]} {
      lassign [respin_copy_wire $net $wire $layers $bins] swire count
      if {$swire ne "NULL"} {
        incr shapes $count
        incr near
      }
    }
    set guides [respin_take_guides $net]
    $wire detach
    $net setSpecial
    lappend held $net $wire $swire $guides
  }
  puts "respin: [expr {[llength $held] / 4}] nets held as special nets, $near of them with\
    $shapes shapes in the changed nets' bins"
  return $held
}

# Take a net's guides off, and put them back
# The router reads the guides of special nets too and routes them as it would a signal net
# (with guides in place, a held block went through track assignment and the first pass as a
# full route does), so held nets lose their guides for the detailed route.
proc respin_take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  return $guides
}

proc respin_give_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper term
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set created [odb::dbGuide_create $net $layer $via_layer $box $congested]
    odb::delete_Rect $box
    $created setIsJumper $jumper
    $created setIsConnectedToTerm $term
  }
}

proc respin_release_wires {held} {
  foreach {net wire swire guides} $held {
    if {$swire ne "NULL"} {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      error "respin: held net [$net getName] got a wire of its own in the route"
    }
    $wire attach $net
    if {[llength [$net getGuides]] > 0} {
      error "respin: held net [$net getName] got guides in the route"
    }
    respin_give_guides $net $guides
  }
  puts "respin: [expr {[llength $held] / 4}] held nets given back their wires and guides"
}

# Reroute the changed nets
# As the timing ECO's eco_reroute, up to the detailed route: the changed wires destroyed, an
# incremental global route with the kept wires detached, and every changed net's pins checked
# against its guides. The detailed route then sees the kept wires as fixed metal. No pin access
# is run ahead of the global route, as the timing ECO runs it for resized cells: a respin
# changes no cell's master, and the router's own pin access does the work again anyway once the
# held nets have lost their guides (about 9 minutes on 7 threads each time on rmp).
# A DRT-1231 here stops the step: the held nets have no pins for the router to reach, so the pin
# is on a changed net and no retry would route it.
proc eco_reroute {nets} {
  set block [ord::get_db_block]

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

  # Route the changed nets globally, the kept wires detached meanwhile
  set kept [dict create]
  set detached {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [eco_signal_net $net]} {
      dict set kept [$net getName] [eco_wire_signature $net]
      $wire detach
      lappend detached $net $wire
    }
  }
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt
  foreach {net wire} $detached {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  puts "eco: [dict size $kept] kept wires attached again"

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

  # Route the changed nets in detail among the held wires
  set held [respin_hold_wires $changed [respin_route_bins $nets]]
  set status [catch {eco_detailed_route} violations]
  respin_release_wires $held
  if {$status} {
    error $violations
  }
  puts "eco: detailed route left $violations violations"
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

  # Every kept wire is as it was
  set rerouted 0
  dict for {name signature} $kept {
    if {$signature ne [eco_wire_signature [$block findNet $name]]} {
      puts "eco: kept net changed: $name"
      incr rerouted
    }
  }
  if {$rerouted > 0} {
    error "eco: $rerouted kept nets changed in the route"
  }
  puts "eco: router routed [llength $nets] changed nets; [dict size $kept] kept nets unchanged"

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  set routed [design_is_routed -verbose]
  if {$violations > 0 || !$routed} {
    set state [expr {$routed ? "every net routed" : "unrouted nets left"}]
    error "eco: route not clean, $violations violations, $state"
  }
  puts "eco: route clean, 0 violations, every net routed"
}
