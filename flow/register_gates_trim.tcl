# Register gates trimmed to one target
#
# Sourced by post_cts.tcl after clock_balance.tcl. register_gates_on.tcl hangs each gate where its
# flops come nearest the mean that they had on the leaves, with four sizes at two levels, before the
# regions are balanced. On the clock-tree database of cts-9 (placement estimate, SS) the gated flops
# still arrived at 340 to 414 ps, each gate's flops within a few ps of one another, while the
# registers on leaves arrived at 355 to 401 ps, most of them at 367 to 379: a gate's 31 loads make
# its delay depend steeply on its size and level, and the steps between the choices were 15 to 40
# ps. So each gate is chosen again here against one target, the median arrival of the registers on
# leaves (each with its region's correction for the extraction, read by clock_balance.tcl), from its
# net, the nets one and two levels up and the net below it nearest to it (never above its region's
# tap), four sizes from ICGx4 up, and for a gate that is still early, a small delay buffer ahead of
# its clock pin. The trials use the nets' estimates as they stand, which leave out the wire to a
# gate on a net that it joins and the nets of a new delay buffer (10 ps on one gate); a second pass
# after a new estimate sizes each gate again where it hangs, and post_cts.tcl then balances the
# regions again. Two variants that only sized the gates where they hung, with no second balance (the
# later one with the design estimated again after each delay buffer was added), left the regions
# further apart (run record cts-9, attempts G3, G4).

set block [ord::get_db_block]
set db [ord::get_db]

proc trim_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "register_gates_trim: no master $name"
  }
  return $master
}
# A gate drives its 31 or so flops directly, and sign-off holds their clock pins to 60 ps of slew
# at TT. On the clock-tree database of signoff-12 (placement estimate, TT) the flops behind an
# ICGx1 saw up to 118.7 ps, behind an ICGx2 61.4 and behind an ICGx3 42.9, against 33.7 behind
# an ICGx4; sign-off of the routed signoff-11 read up to 179.5 ps, 1.5 times the worst of such an
# estimate. So the trim takes ICGx4 and larger, and a delay buffer where a gate is still early.
set trim_sizes [lmap name {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L} \
  {trim_master $name}]
set trim_delays [lmap name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L} \
  {trim_master $name}]

proc trim_mean {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# A clock buffer's output net and its input net, or NULL above a region's tap
proc trim_parent {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^clock_tap_} [$inst getName]]} {
    return NULL
  }
  set input [$inst findITerm A]
  return [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
}

# The output net of the clock buffer on a net nearest to a point
proc trim_child {net x y} {
  set best NULL
  set best_distance -1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  return $best
}

# The region of every gate and register, for the corrections read by clock_balance.tcl
proc trim_regions {} {
  set regions [dict create]
  foreach tap [[ord::get_db_block] getInsts] {
    if {![regexp {^clock_tap_\d+_\d+_\d+$} [$tap getName]]} {
      continue
    }
    set correction [clock_correction $tap]
    set nets [list [[$tap findITerm Y] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        dict set regions [$inst getName] $correction
        if {[string match BUF* $name]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $name]} {
          lappend nets [[$inst findITerm GCLK] getNet]
        }
      }
    }
  }
  return $regions
}
set ::trim_corrections [trim_regions]
proc trim_correction {inst} {
  if {[dict exists $::trim_corrections [$inst getName]]} {
    return [dict get $::trim_corrections [$inst getName]]
  }
  return 0.0
}

# The target: the median arrival of the registers on leaves, each with its region's correction
estimate_parasitics -placement
set gates {}
set times {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[register_gate $inst]} {
    lappend gates $inst
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {[string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times [expr {$time + [trim_correction $inst]}]
    }
  }
}
if {![llength $gates] || ![llength $times]} {
  utl::error FLW 971 "register_gates_trim: [llength $gates] register gates, [llength $times] registers on leaves"
}
set times [lsort -real $times]
set target [lindex $times [expr {[llength $times] / 2}]]
puts [format "register_gates_trim: %d register gates, target %.1f ps (median of %d registers on leaves, %.1f to %.1f ps)" \
  [llength $gates] $target [llength $times] [lindex $times 0] [lindex $times end]]

proc trim_gaps {gates target} {
  set gaps {}
  foreach gate $gates {
    set pins [lmap iterm [register_gate_loads $gate] \
      {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    lappend gaps [expr {[trim_mean $pins] + [trim_correction $gate] - $target}]
  }
  return $gaps
}

proc trim_summary {label gaps} {
  set sorted [lsort -real $gaps]
  set absolute [lsort -real [lmap gap $gaps {expr {abs($gap)}}]]
  puts [format "register_gates_trim: %s: gated flops' means %+.1f to %+.1f ps from the target, median gap %.1f ps" \
    $label [lindex $sorted 0] [lindex $sorted end] [lindex $absolute [expr {[llength $absolute] / 2}]]]
}
trim_summary "before" [trim_gaps $gates $target]

# First pass: net, size and delay buffer
set delayed 0
set moved 0
set count 0
foreach gate $gates {
  set own_target [expr {$target - [trim_correction $gate]}]
  set clock [$gate findITerm CLK]
  set home [$clock getNet]
  set pins [lmap iterm [register_gate_loads $gate] \
    {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  lassign [$gate getLocation] x y
  set candidates [list $home]
  set parent [trim_parent $home]
  if {$parent ne "NULL"} {
    lappend candidates $parent
    set grandparent [trim_parent $parent]
    if {$grandparent ne "NULL"} {
      lappend candidates $grandparent
    }
  }
  set child [trim_child $home $x $y]
  if {$child ne "NULL"} {
    lappend candidates $child
  }
  set start [$gate getMaster]
  if {[lsearch -exact $trim_sizes $start] < 0} {
    set start [lindex $trim_sizes 0]
    $gate swapMaster $start
  }
  set choice [list $home $start [expr {abs([trim_mean $pins] - $own_target)}]]
  foreach net $candidates {
    $clock disconnect
    $clock connect $net
    foreach master $trim_sizes {
      $gate swapMaster $master
      set trial [trim_mean $pins]
      if {$trial ne "" && abs($trial - $own_target) < [lindex $choice 2]} {
        set choice [list $net $master [expr {abs($trial - $own_target)}] [expr {$trial - $own_target}]]
      }
    }
  }
  lassign $choice net master gap
  $clock disconnect
  $clock connect $net
  $gate swapMaster $master
  if {$net ne $home} {
    incr moved
  }

  # A gate still early by more than 4 ps gets a delay buffer ahead of its clock pin
  set offset [expr {[trim_mean $pins] - $own_target}]
  if {$offset < -4.0} {
    set name "register_gate_delay_[incr count]"
    set buffer [odb::dbInst_create $block [lindex $trim_delays 0] $name]
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed_net [odb::dbNet_create $block ${name}_out]
    $delayed_net setSigType CLOCK
    $clock disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed_net
    $clock connect $delayed_net
    set best [list "" $master [expr {abs($offset)}]]
    foreach delay $trim_delays {
      $buffer swapMaster $delay
      foreach size $trim_sizes {
        $gate swapMaster $size
        set trial [trim_mean $pins]
        if {$trial ne "" && abs($trial - $own_target) < [lindex $best 2]} {
          set best [list $delay $size [expr {abs($trial - $own_target)}]]
        }
      }
    }
    if {[lindex $best 0] eq ""} {
      $clock disconnect
      [$buffer findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $delayed_net
      $clock connect $net
      $gate swapMaster $master
      incr count -1
    } else {
      $buffer swapMaster [lindex $best 0]
      $gate swapMaster [lindex $best 1]
      incr delayed
    }
  }
}
puts "register_gates_trim: $moved gates moved to another net, $delayed given a delay buffer"

# Second pass: size again on a new estimate
estimate_parasitics -placement
foreach gate $gates {
  set own_target [expr {$target - [trim_correction $gate]}]
  set pins [lmap iterm [register_gate_loads $gate] \
    {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  set best [$gate getMaster]
  set best_gap [expr {abs([trim_mean $pins] - $own_target)}]
  foreach master $trim_sizes {
    $gate swapMaster $master
    set trial [trim_mean $pins]
    if {$trial ne "" && abs($trial - $own_target) < $best_gap} {
      set best $master
      set best_gap [expr {abs($trial - $own_target)}]
    }
  }
  $gate swapMaster $best
}
estimate_parasitics -placement
trim_summary "after" [trim_gaps $gates $target]
