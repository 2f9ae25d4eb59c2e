# Respin reroute: only the changed nets, every other wire held as it is
#
# Sourced at the end of each respin step's edit script, after the timing ECO's eco_route.tcl,
# whose eco_reroute it replaces for that step. The timing ECO routes every signal net again from
# its guides; a metal-only respin should change no wire that its edits do not need. Here every
# kept net is made special, and its shapes near the changed nets are copied into a special wire,
# so that the router sees them as fixed metal and routes the changed nets alone. The detailed
# route runs in a scratch session read from a DEF of that state (respin_route_scratch.tcl): run
# in the ECO session itself, on the database, the router routed the changed nets clean and then
# crashed while writing its pin access points back (signal 11 in dbITerm::setAccessPoint). The
# changed nets' wires are read back from the scratch session's DEF; the kept nets get their own
# wires and guides back, as they were.
#
# Against special wires the router leaves corner spacing and end-of-line keep-outs unchecked
# (19 such markers between a rerouted and a held net were found by sign-off's router check on
# the first respin built so). After each scratch route the router's own checker therefore runs
# around the rerouted nets, on a copy of the database in which every net is an ordinary one
# again (respin_route_check.tcl). A held signal net that it finds in a marker with a rerouted
# net loses its wire and joins the rerouted nets, and the scratch route runs again, for at most
# respin_route_rounds rounds.
#
# Clock nets are never rerouted, since the respin must leave the base's clock tree as it is,
# wires included. A marker between a rerouted net and a clock net becomes a routing blockage on
# the marker's layer, widened by one track pitch, in the scratch DEF of every later round, so
# that the rerouted net moves away from the clock wire instead.
#
# Wire shapes come from the database's path iterator (segments and vias) and, for the patches
# that the router writes as RECT, from the wire's opcodes, which the iterator leaves out.

set ::respin_route_dir [file dirname [file normalize [info script]]]

# Whole-block mode, for the timing ECO (eco_timing.tcl sets it)
# Only the clock nets are held, as special nets with all their shapes, so that no clock wire
# changes. Every other signal net is free to the router: the changed nets have lost their wires,
# and the rest keep theirs as ordinary wires that the router may rip up and route again, so all
# of them are read back from the scratch route. The router's check runs over the whole die in
# tiles, and only a marker against a clock wire counts there: one between two free nets is the
# router's own to mend, and sign-off's routing check judges it.
if {![info exists ::respin_route_all]} {
  set ::respin_route_all 0
}
# Set when the reroute began in the whole-block mode; its later rounds route fewer nets (see
# eco_reroute) and keep the retry on DRT-1231
set ::respin_route_whole 0
# The timing ECO's new and resized cells have no access points of their own yet, so its reroute
# runs pin access first (eco_timing.tcl sets this); a respin changes no master.
if {![info exists ::respin_route_pin_access]} {
  set ::respin_route_pin_access 0
}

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

# The area that the rerouted nets may be routed in: each net's guides and pins, widened by a
# margin, as marked bins of a grid. The router keeps a net's wires to its guides, widened by a
# few global-route cells (about 1 um each here) when it repairs; 10 um is several times that.
set ::respin_route_margin_um 10.0
set ::respin_bin_um 2.0

# A rerouted held net can meet another held net in turn. On the flow's routed base the hash
# step met 6 held nets, then one new one in each of the next two rounds, and was clean in the
# fourth, so six rounds leave room.
set ::respin_route_rounds 6

proc respin_bin_size {} {
  return [expr {round($::respin_bin_um * [[ord::get_db_block] getDefUnits])}]
}

proc respin_route_bins {nets margin_um} {
  if {$::respin_route_all} {
    puts "respin: every shape of the held nets is copied (whole-block mode)"
    return all
  }
  set margin [expr {round($margin_um * [[ord::get_db_block] getDefUnits])}]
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
  puts "respin: [dict size $bins] bins of $::respin_bin_um um within $margin_um um of the changed nets"
  return $bins
}

proc respin_in_bins {bins x0 y0 x1 y1} {
  if {$bins eq "all"} {
    return 1
  }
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

# Hold every routed signal net that is not rerouted as a special net
# The shapes of a held net that lie in the rerouted nets' bins are copied into a special wire, so
# that the router routes around them; the rest are left out, since no new wire comes near them.
# The router checks each part of the block against the shapes in it: with every held shape
# copied, its first pass on rmp (63 changed nets) went as slowly as a full route's.
# Returns the held nets with their detached wires and special wires (or NULL).
proc respin_hold_wires {rerouted bins} {
  set layers [respin_layers_by_number]
  set held {}
  set shapes 0
  set near 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || ![eco_signal_net $net] || [dict exists $rerouted [$net getName]]} {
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
    $shapes shapes in the rerouted nets' bins"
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

# Blockages that keep rerouted nets off clock wires, as {layer x0 y0 x1 y1} in database units,
# and the nets that have had a clock net's own shapes as blockages next to their pins
set ::respin_keepouts {}
set ::respin_exact_nets [dict create]

proc respin_clock_net {net} {
  return [expr {[$net getSigType] eq "CLOCK"}]
}

# Add a marker's box on its layer, widened by the layer's pitch, to the keep-outs
proc respin_add_keepout {layer_name bx0 by0 bx1 by1} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "respin: a marker names an unknown layer $layer_name"
  }
  set units [$block getDefUnits]
  set pitch [$layer getPitch]
  lappend ::respin_keepouts [list $layer_name \
    [expr {round($bx0 * $units) - $pitch}] [expr {round($by0 * $units) - $pitch}] \
    [expr {round($bx1 * $units) + $pitch}] [expr {round($by1 * $units) + $pitch}]]
}

# Add the clock net's own shapes on a marker's layer that touch the marker, as they are, to the
# keep-outs. Used next to a rerouted net's pin, where a blockage widened by a pitch can close the
# net's only way in (eco-5, ret_tag[29]). The router does not check corner spacing against a
# special wire, but it does against a blockage: on round 2 of eco-5's fifth trial, the clock wires
# of four boxes of 8 um made blockages showed each marker that the check had found there, which
# the special wires had hidden (and some at the seams of the copied rectangles, which a blockage
# does not merge with its neighbours; those are counted apart, see respin_scratch_violations).
proc respin_add_exact_keepout {net layer_name bx0 by0 bx1 by1} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "respin: a marker names an unknown layer $layer_name"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "respin: clock net [$net getName] in a marker has no wire"
  }
  set margin [expr {round(0.05 * $units)}]
  set mx0 [expr {round($bx0 * $units) - $margin}]
  set my0 [expr {round($by0 * $units) - $margin}]
  set mx1 [expr {round($bx1 * $units) + $margin}]
  set my1 [expr {round($by1 * $units) + $margin}]
  set boxes {}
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
          if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        }
      } elseif {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set added 0
  foreach box [lsort -unique $boxes] {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $mx1 && $x1 >= $mx0 && $y0 <= $my1 && $y1 >= $my0} {
      lappend ::respin_keepouts [list $layer_name $x0 $y0 $x1 $y1]
      incr added
    }
  }
  if {$added == 0} {
    error "respin: clock net [$net getName] has no shape on $layer_name at the marker $bx0 $by0"
  }
  return $added
}

# The scratch route's violations, less those of one net against blockages alone
# The blockages exist only in the scratch route. The router's check of the round, with every net
# ordinary and no blockage, judges those places. Reads the router's report of the scratch route
# (every line parsed); returns the count that stands and the count set apart.
proc respin_scratch_violations {report} {
  if {![file exists $report]} {
    error "respin: the scratch route wrote no report $report"
  }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set counted 0
  set apart 0
  set count [llength $lines]
  for {set line 0} {$line < $count} {incr line} {
    set text [string trim [lindex $lines $line]]
    if {$text eq ""} {
      continue
    }
    if {![regexp {^violation type: (.+)$} $text -> type]} {
      error "respin: unread line in $report: $text"
    }
    set sources [string trim [lindex $lines [incr line]]]
    set where [string trim [lindex $lines [incr line]]]
    if {![regexp {^srcs:(.*)$} $sources -> sources] || ![string match "bbox = *" $where]} {
      error "respin: unread marker in $report: $text / $sources / $where"
    }
    set nets [llength [regexp -all -inline {net:\S+} $sources]]
    set blockages [llength [regexp -all -inline {obstruction:} $sources]]
    set others [expr {[llength [regexp -all -inline {\S+} $sources]] - $nets - $blockages}]
    if {$blockages > 0 && $nets <= 1 && $others == 0} {
      incr apart
      puts "respin: scratch marker against blockages only, left to the check: $type $where"
    } else {
      incr counted
    }
  }
  return [list $counted $apart]
}

# Create the keep-outs as routing blockages, returning them so that they can be removed again
proc respin_place_keepouts {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set created {}
  foreach keepout $::respin_keepouts {
    lassign $keepout layer_name x0 y0 x1 y1
    lappend created [odb::dbObstruction_create $block [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
  }
  return $created
}

proc respin_remove_keepouts {created} {
  foreach obstruction $created {
    odb::dbObstruction_destroy $obstruction
  }
}

# Route the rerouted nets in a scratch session
# The held state is written as a DEF with the rerouted nets' guides, and the held nets get their
# wires back at once. A rerouted net keeps the wire of an earlier round, as an ordinary wire that
# the router may rip up. The scratch session routes the DEF (respin_route_scratch.tcl) and writes
# it again; the rerouted nets' wires are then built from their routing there. Returns the
# router's violation count.
proc respin_scratch_route {nets round} {
  set results $::env(RESULTS_DIR)
  set def_in $results/6_0_respin_route_${round}_in.def
  set guides $results/6_0_respin_route_${round}_in.guide
  set def_out $results/6_0_respin_route_${round}_out.def

  set rerouted [dict create]
  foreach net $nets {
    dict set rerouted [$net getName] 1
  }

  # In the whole-block mode the router can stop with DRT-1231 (a pin without an access point) on
  # a free net's pin, as the timing ECO's incremental route did on route-3 and on route-4's
  # database here. The named cell's free nets then lose their wires and the round is routed
  # again, at most seven times, with every pin that the router named. On route-5's database the
  # first round stopped so twice, each time in the router's third iteration (about ten minutes in)
  # at another flop's pin, and the third attempt routed clean. On signoff-13's it stopped four
  # times, at a new flop's pin each time, after naming two pins in the first.
  for {set attempt 1} {1} {incr attempt} {
    file delete -force $def_in $guides $def_out
    set held [respin_hold_wires $rerouted [respin_route_bins $nets $::respin_route_margin_um]]
    set keepouts [respin_place_keepouts]
    if {[llength $keepouts] > 0} {
      puts "respin: [llength $keepouts] blockages keep the rerouted nets off clock wires"
    }
    set status [catch {
      log_cmd write_def $def_in
      log_cmd write_guides $guides
    } message]
    respin_remove_keepouts $keepouts
    respin_release_wires $held
    if {$status} {
      error "respin: the held state was not written: $message"
    }

    set log $::env(LOG_DIR)/6_0_respin_route_${round}[expr {$attempt > 1 ? "_$attempt" : ""}].log
    set ::env(RESPIN_ROUTE_DEF_IN) $def_in
    set ::env(RESPIN_ROUTE_GUIDES) $guides
    set ::env(RESPIN_ROUTE_DEF_OUT) $def_out
    set openroad openroad
    if {[env_var_exists_and_non_empty OPENROAD_EXE]} {
      set openroad $::env(OPENROAD_EXE)
    }
    puts "respin: round $round routes [llength $nets] nets in a scratch session, log $log"
    set failed [catch {exec $openroad -exit -no_init -threads [thread_count] \
      $::respin_route_dir/respin_route_scratch.tcl >& $log} message]
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {!$failed} {
      break
    }
    set pins [lsort -unique [regexp -all -inline -- {DRT-1231\] Pin \S+ does not have access point} $text]]
    if {!($::respin_route_all || $::respin_route_whole) || $attempt == 8 || ![llength $pins]} {
      error "respin: the scratch route failed ($message), see $log"
    }
    # The router names every pin that it found without an access point; the wires of each named
    # cell's free nets are destroyed, so that the next attempt routes them from the pins.
    set destroyed 0
    foreach line $pins {
      regexp {Pin (\S+) does not} $line -> pin
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "respin: the scratch route stopped with DRT-1231 at $pin, which the database lacks"
      }
      foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
      }
      puts "respin: round $round attempt $attempt stopped with DRT-1231 at $pin"
    }
    puts "respin: round $round attempt $attempt: $destroyed wires of [llength $pins] named cells destroyed,\
      routing again"
  }
  if {![regexp {respin_route_scratch: (\d+) violations} $text -> violations]} {
    error "respin: the scratch route's log $log has no violation count"
  }
  if {$violations > 0} {
    lassign [respin_scratch_violations $::env(REPORTS_DIR)/6_0_eco_drc.rpt] counted apart
    if {$counted + $apart != $violations} {
      error "respin: the scratch route's report lists [expr {$counted + $apart}] markers, its log $violations"
    }
    if {$apart > 0} {
      puts "respin: round $round scratch route left $violations violations, $apart of them of one net\
        against blockages alone"
    }
    set violations $counted
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  respin_read_wires $def_out $nets
  return $violations
}

# Check the rerouted nets' surroundings with the router's checker
# The boxes of the rerouted nets' wires, widened by 2 um and merged where they overlap, are
# checked with every net ordinary. A marker between two nets, one of them rerouted, counts. The
# checker also reports markers of a single net along the edges of its partitions (the base
# gives them too), so those are listed and left alone. A marker against a clock net adds a
# keep-out for the later rounds. Returns the held signal nets met by the rerouted ones, the
# count of markers that another round cannot mend by rerouting a held net (a rerouted net
# against a supply or another rerouted net), the count of markers against clock nets and the
# rerouted nets in those markers.
proc respin_check {nets round} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set margin [expr {2 * $units}]
  set rerouted [dict create]
  set boxes {}
  foreach net $nets {
    dict set rerouted [$net getName] 1
    set wire [$net getWire]
    if {$wire eq "NULL" || $::respin_route_all} {
      continue
    }
    lassign [respin_wire_box $wire] x0 y0 x1 y1
    lappend boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] \
      [expr {$y1 + $margin}]]
  }

  # Merge overlapping boxes
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set index 0
      set joined 0
      foreach other $result {
        lassign $other u0 v0 u1 v1
        if {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} {
          lset result $index [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] \
            [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
          set joined 1
          set merged 1
          break
        }
        incr index
      }
      if {!$joined} {
        lappend result $box
      }
    }
    set boxes $result
  }
  if {$::respin_route_all} {
    set die [$block getDieArea]
    set boxes [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
  }

  # Cut large boxes into tiles
  # The checker's memory follows its box: over the whole die it was killed at 42 GB, while a
  # 21 x 25 um tile took 3.2 GB and 11 s. Markers that a tile's edge cuts are single-net ones,
  # which are left alone below.
  set tile [expr {25 * $units}]
  set tiled {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set x $x0} {$x < $x1} {incr x $tile} {
      for {set y $y0} {$y < $y1} {incr y $tile} {
        lappend tiled [list $x $y [expr {min($x + $tile, $x1)}] [expr {min($y + $tile, $y1)}]]
      }
    }
  }
  set boxes $tiled
  puts "respin: round $round checks [llength $boxes] boxes around [llength $nets] rerouted nets"

  # Check in a session of its own, on the database as it stands
  set database $::env(RESULTS_DIR)/6_0_respin_check_$round.odb
  set prefix $::env(REPORTS_DIR)/6_0_respin_check_$round
  file delete -force $database {*}[glob -nocomplain ${prefix}_*.rpt]
  log_cmd write_db $database
  set log $::env(LOG_DIR)/6_0_respin_check_$round.log
  set ::env(RESPIN_CHECK_DB) $database
  set ::env(RESPIN_CHECK_BOXES) $boxes
  set ::env(RESPIN_CHECK_REPORT) $prefix
  set openroad openroad
  if {[env_var_exists_and_non_empty OPENROAD_EXE]} {
    set openroad $::env(OPENROAD_EXE)
  }
  if {[catch {exec $openroad -exit -no_init -threads [thread_count] \
      $::respin_route_dir/respin_route_check.tcl >& $log} message]} {
    error "respin: the route check failed ($message), see $log"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp {respin_route_check: (\d+) boxes checked} $text -> checked]
      || $checked != [llength $boxes]} {
    error "respin: the route check's log $log does not show [llength $boxes] boxes checked"
  }
  file delete -force $database

  set conflicts [dict create]
  set unmended 0
  set single 0
  set others 0
  set clocked 0
  set moved [dict create]
  set index 0
  foreach box $boxes {
    incr index
    set report ${prefix}_$index.rpt
    if {![file exists $report]} {
      error "respin: the router's checker wrote no report $report"
    }
    set handle [open $report]
    set lines [split [read $handle] "\n"]
    close $handle
    set count [llength $lines]
    for {set line 0} {$line < $count} {incr line} {
      set text [string trim [lindex $lines $line]]
      if {$text eq ""} {
        continue
      }
      if {![regexp {^violation type: (.+)$} $text -> type]} {
        error "respin: unread line in $report: $text"
      }
      set sources [string trim [lindex $lines [incr line]]]
      set where [string trim [lindex $lines [incr line]]]
      if {![regexp {^srcs:(.*)$} $sources -> sources]
          || ![regexp {^bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} \
            $where -> bx0 by0 bx1 by1 layer]} {
        error "respin: unread marker in $report: $text / $sources / $where"
      }
      set names {}
      set kinds {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          # The checker prints the database's own names, with their escapes (u_regs.x\[11\])
          set net [$block findNet $name]
          if {$net eq "NULL"} {
            error "respin: marker in $report names net $name, which the database does not have"
          }
          set name [$net getName]
          if {[lsearch -exact $names $name] < 0} {
            lappend names $name
          }
        } else {
          lappend kinds $source
        }
      }
      set ours [lmap name $names {expr {[dict exists $rerouted $name] ? $name : [continue]}}]
      if {[llength $ours] == 0} {
        incr others
        continue
      }
      if {[llength $names] == 1 && [llength $kinds] == 0} {
        incr single
        puts "respin: single-net marker left alone: $type on $layer of $names at $bx0 $by0"
        continue
      }
      set clocks [lmap name $names {expr {[respin_clock_net [$block findNet $name]] ? $name : [continue]}}]
      if {$::respin_route_all && [llength $clocks] == 0} {
        incr others
        continue
      }
      if {[llength $clocks] > 0} {
        incr clocked
        # A blockage within a micron of a rerouted net's pin can close its only way in: on
        # route-4's database one left a short against ret_tag[29] next to its pin (eco-5). There
        # the net is routed again without a blockage.
        set near_pin 0
        foreach name $ours {
          set net [$block findNet $name]
          foreach box [concat [lmap iterm [$net getITerms] {eco_box [$iterm getBBox]}] \
                         [lmap bterm [$net getBTerms] {eco_box [$bterm getBBox]}]] {
            lassign $box px0 py0 px1 py1
            if {$px0 <= ($bx1 + 1.0) * $units && $px1 >= ($bx0 - 1.0) * $units
                && $py0 <= ($by1 + 1.0) * $units && $py1 >= ($by0 - 1.0) * $units} {
              set near_pin 1
            }
          }
        }
        # Next to a pin the clock net's own shapes there become blockages first. A net that meets
        # a clock wire next to its pin again gets the widened blockage after all: on round 2 of
        # the whole-block ECO on route-5, the router came back to the same corner against the
        # copied shapes (a via's enclosure 16 nm below a clock wire's end), which it does not check
        # while routing.
        set again 0
        foreach name $ours {
          if {[dict exists $::respin_exact_nets $name]} {
            set again 1
          }
        }
        if {!$near_pin || $again} {
          respin_add_keepout $layer $bx0 $by0 $bx1 $by1
        } else {
          foreach name $clocks {
            respin_add_exact_keepout [$block findNet $name] $layer $bx0 $by0 $bx1 $by1
          }
          foreach name $ours {
            dict set ::respin_exact_nets $name 1
          }
        }
        foreach name $ours {
          dict set moved $name 1
        }
        puts "respin: marker $type on $layer of [join $names { and }] at $bx0 $by0, clock wire kept,\
          [expr {$near_pin && !$again ? "its shapes there made blockages (next to a pin)" : "blockage added"}]"
        continue
      }
      set mendable 0
      foreach name $names {
        if {[dict exists $rerouted $name]} {
          continue
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [eco_signal_net $net] && [$net getWire] ne "NULL"} {
          dict set conflicts $name 1
          set mendable 1
        }
      }
      if {!$mendable} {
        incr unmended
        puts "respin: marker not mended by a held net: $type on $layer of $names $kinds at $bx0 $by0"
      } else {
        puts "respin: marker $type on $layer of [join $names { and }] at $bx0 $by0"
      }
    }
  }
  puts "respin: round $round check found [dict size $conflicts] held nets against the rerouted\
    ones, $clocked markers against clock nets, $unmended markers that no held net mends,\
    $single single-net markers and $others markers of held nets alone"
  return [list [dict keys $conflicts] $unmended $clocked [dict keys $moved]]
}

# Build the changed nets' wires from the NETS section of a DEF
# The grammar is what the database writes for a routed net: paths of points, each starting with
# ROUTED or NEW and a layer (TAPER after it for the default width on a net with a non-default
# rule), points with or without their own extension, vias by name and patches as RECT. Anything
# else (a mask, a virtual wire, a shape type, a taper rule) is an error, so that no wire is read
# wrongly unseen.
proc respin_read_wires {def nets} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "respin: $def has no NETS section"
  }
  set section [string range $text $start $end]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set wanted [dict create]
  foreach net $nets {
    dict set wanted [$net getName] $net
  }
  set found 0
  foreach entry [lrange [split $section ";"] 1 end] {
    set tokens [regexp -all -inline {\S+} $entry]
    if {[lindex $tokens 0] ne "-" || ![dict exists $wanted [lindex $tokens 1]]} {
      continue
    }
    set net [dict get $wanted [lindex $tokens 1]]
    incr found
    set at [lsearch -exact $tokens ROUTED]
    if {$at < 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      error "respin: [$net getName] has a wire already"
    }
    set rule [$net getNonDefaultRule]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set x ""
    set y ""
    set count [llength $tokens]
    set index [expr {$at + 1}]
    set layer_name [lindex $tokens $index]
    while {1} {
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "respin: [$net getName] has a path on an unknown layer $layer_name"
      }
      incr index
      # A path of a net with a non-default rule takes the rule's width unless it is tapered
      if {[lindex $tokens $index] eq "TAPER"} {
        $encoder newPath $layer ROUTED
        incr index
      } elseif {$rule ne "NULL"} {
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL"} {
          error "respin: the rule of [$net getName] has no width on $layer_name"
        }
        $encoder newPath $layer ROUTED $layer_rule
      } else {
        $encoder newPath $layer ROUTED
      }
      while {$index < $count} {
        set token [lindex $tokens $index]
        if {$token eq "NEW" || $token eq "+"} {
          break
        }
        if {$token eq "("} {
          set close [lsearch -exact -start $index $tokens ")"]
          set point [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
          if {[llength $point] ni {2 3}} {
            error "respin: [$net getName] has a point of another form: $point"
          }
          if {[lindex $point 0] ne "*"} {
            set x [lindex $point 0]
          }
          if {[lindex $point 1] ne "*"} {
            set y [lindex $point 1]
          }
          if {[llength $point] == 3} {
            # a point with its own extension (Tcl reaches the overload with an int extension)
            $encoder addPoint $x $y [lindex $point 2]
          } else {
            $encoder addPoint $x $y
          }
          set index [expr {$close + 1}]
        } elseif {$token eq "RECT"} {
          set box [lrange $tokens [expr {$index + 1}] [expr {$index + 6}]]
          if {[lindex $box 0] ne "(" || [lindex $box 5] ne ")"} {
            error "respin: [$net getName] has a patch of another form: $box"
          }
          $encoder addRect {*}[lrange $box 1 4]
          incr index 7
        } else {
          set via [$tech findVia $token]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia $token]
            if {$via eq "NULL"} {
              error "respin: [$net getName] has an unknown token $token in its routing"
            }
            $encoder addVia $via
          }
          incr index
        }
      }
      if {$index >= $count || [lindex $tokens $index] eq "+"} {
        break
      }
      set layer_name [lindex $tokens [incr index]]
    }
    $encoder end
  }
  if {$found != [llength $nets]} {
    error "respin: $def names [expr {$found}] of the [llength $nets] nets to read"
  }
  puts "respin: wires of [llength $nets] nets read from $def"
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

  set clocks [lmap net $nets {expr {[respin_clock_net $net] ? [$net getName] : [continue]}}]
  if {[llength $clocks] > 0} {
    error "eco: the edits changed clock nets [join $clocks {, }], which are kept as they are"
  }

  if {$::respin_route_pin_access} {
    set arguments {}
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    log_cmd pin_access {*}$arguments
  }

  set destroyed 0
  foreach net $nets {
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

  # Whole-block mode: every signal net but the clock nets is free to the router
  set changed_count [llength $nets]
  if {$::respin_route_all} {
    set changed [dict create]
    foreach net $nets {
      dict set changed [$net getName] 1
    }
    set free 0
    foreach net [$block getNets] {
      if {![eco_signal_net $net] || [respin_clock_net $net] || [$net getWire] eq "NULL"} {
        continue
      }
      if {![dict exists $changed [$net getName]]} {
        lappend nets $net
        incr free
      }
    }
    puts "eco: whole-block mode, $free more signal nets free to the router with their wires,\
      [llength $nets] nets in all, clock nets held"
  }

  # Route the changed nets among the held wires, and reroute the held nets that they meet
  set rerouted $nets
  set routed [dict create]
  foreach net $nets {
    dict set routed [$net getName] 1
  }
  set later [dict create]
  for {set round 1} {1} {incr round} {
    set violations [respin_scratch_route $rerouted $round]
    puts "eco: round $round detailed route left $violations violations"
    lassign [respin_check $rerouted $round] conflicts unmended clocked away
    if {([llength $conflicts] == 0 && $clocked == 0) || $round == $::respin_route_rounds} {
      break
    }

    # After the whole-block round, only the nets that met a clock wire are routed again, among
    # every other wire held as in a respin: a second whole-block round took as long as the first
    # (about 12 minutes on 14 threads, and 4 for its check over the whole die) to move a dozen
    # nets, and left most of the same markers (eco-5). From here the rounds are the respin's,
    # so a held net that the moved nets meet joins them. A whole-block round that left violations
    # of its own is followed by another, since later rounds would hold those wires.
    if {$::respin_route_all && $violations == 0} {
      set ::respin_route_all 0
      set ::respin_route_whole 1
      set rerouted {}
      foreach name $away {
        lappend rerouted [$block findNet $name]
      }
      puts "eco: whole-block round done; [llength $rerouted] nets that met a clock wire are routed again\
        from round [expr {$round + 1}], every other wire held"
    }

    # Route the nets that met a clock wire again from their guides, around the new blockages
    foreach name $away {
      set net [$block findNet $name]
      puts "eco: rerouted net $name routed again away from a clock wire from round [expr {$round + 1}]"
      dict set later $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach name $conflicts {
      set net [$block findNet $name]
      puts "eco: held net $name rerouted from round [expr {$round + 1}]"
      odb::dbWire_destroy [$net getWire]
      dict set routed $name 1
      dict set later $name 1
      lappend rerouted $net
    }
  }
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

  # Every held wire is as it was
  set moved 0
  set unchanged 0
  dict for {name signature} $kept {
    if {[dict exists $routed $name]} {
      continue
    }
    if {$signature ne [eco_wire_signature [$block findNet $name]]} {
      puts "eco: held net changed: $name"
      incr moved
    } else {
      incr unchanged
    }
  }
  if {$moved > 0} {
    error "eco: $moved held nets changed in the route"
  }
  # In the whole-block mode the first round's nets are every signal net with a wire, of which
  # changed_count are the changed ones; the later rounds' nets are counted once each
  puts "eco: router routed [llength $nets] nets in round 1 ($changed_count changed nets) and [dict size $later]\
    nets again in later rounds, $round rounds in all; the other $unchanged kept nets are unchanged"

  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect

  set complete [design_is_routed -verbose]
  if {$violations > 0 || !$complete || [llength $conflicts] > 0 || $unmended > 0 || $clocked > 0} {
    set state [expr {$complete ? "every net routed" : "unrouted nets left"}]
    error "eco: route not clean, $violations violations, [llength $conflicts] held nets,\
      $clocked clock nets and $unmended other markers against the rerouted nets, $state"
  }
  puts "eco: route clean, 0 violations, no marker against the rerouted nets, every net routed"
}
