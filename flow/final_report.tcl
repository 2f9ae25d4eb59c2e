# Before the final report

# Give M8 and M9 resistance
# The platform leaves both at zero, which stops the supply analysis (PSM-0021). The values are the
# extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "final_report: M8 and M9 resistance set"

# Connect the supplies of untouchable cells
# global_connect skips dont_touch cells (ODB-0383), and the spares are placed after the grid, so
# their supply pins are joined here one by one.
set block [ord::get_db_block]
set supplies [dict create VDD [$block findNet VDD] VSS [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![dict exists $supplies $pin] || [$iterm getNet] ne "NULL"} {
      continue
    }
    $inst setDoNotTouch false
    $iterm connect [dict get $supplies $pin]
    $inst setDoNotTouch true
    incr joined
  }
}
puts "final_report: $joined supply pins of dont_touch cells connected"

# Cut the M8 straps where a stack of the other supply passes
# The core grid's stacks from the M2 rails to the M9 straps are made apart from the M8 grid, so
# some put an M8 shape inside a strap of the other net. Each such strap is cut around the stack,
# 0.5 um clear of it. Every piece still crosses an M9 strap of its own net.
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.5 * $dbu)}]
set m8 [[[ord::get_db] getTech] findLayer M8]
set cuts 0
foreach {name other} {VDD VSS VSS VDD} {

  # Find the windows of the stacks that cross the other net's straps
  set straps {}
  foreach swire [[$block findNet $other] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box getDX] > 10 * $dbu} {
        lappend straps $box
      }
    }
  }
  set windows {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getDX] > 2 * $dbu || [$box getDY] > 2 * $dbu} {
        continue
      }
      if {![$box isVia] && [[$box getTechLayer] getName] ne "M8"} {
        continue
      }
      if {[$box isVia] && ![string match via8_9* [[$box getBlockVia] getName]] && ![string match via7_8* [[$box getBlockVia] getName]]} {
        continue
      }
      foreach strap $straps {
        if {[$box xMax] > [$strap xMin] && [$box xMin] < [$strap xMax] && [$box yMax] > [$strap yMin] && [$box yMin] < [$strap yMax]} {
          lappend windows [list $strap [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }

  # Split each strap around its windows
  set by_strap [dict create]
  foreach window $windows {
    lassign $window strap low high
    dict lappend by_strap $strap [list $low $high]
  }
  dict for {strap spans} $by_strap {
    set swire [$strap getSWire]
    set y0 [$strap yMin]
    set y1 [$strap yMax]
    set start [$strap xMin]
    set end [$strap xMax]
    set type [$strap getWireShapeType]
    set pieces {}
    set cursor $start
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $cursor} {
        lappend pieces [list $cursor $low]
      }
      set cursor [expr {max($cursor, $high)}]
    }
    if {$cursor < $end} {
      lappend pieces [list $cursor $end]
    }
    odb::dbSBox_destroy $strap
    foreach piece $pieces {
      lassign $piece low high
      odb::dbSBox_create $swire $m8 $low $y0 $high $y1 $type
    }
    incr cuts [llength [lsort -unique $spans]]
  }
}
puts "final_report: $cuts cuts in M8 straps around stacks of the other supply"
