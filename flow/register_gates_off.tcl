# Register clock gates off the tree

# Find the register gates
# A register gate drives flops only. The bank gates, which drive a bank's clock pin, are handled
# by bank_clocks_off.tcl.
proc register_gate_loads {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc register_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return 0
  }
  set loads [register_gate_loads $inst]
  if {![llength $loads]} {
    return 0
  }
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

# Share each register's flops among its gates by place
# The gates of one register are alike (same enable, test enable and clock), but synthesis gives
# each a slice of bits, and the placer puts a slice's flops wherever their logic is: one 32-flop
# slice of the decoded mask spread so far that its gate net took 58 ps at FF, 100 ps of hold
# against its scan neighbour. So each register's flops are cut by place into as many groups as it
# has gates, by halving along the longer side, and each gate takes one group and moves to its
# centre.
proc register_split {sinks parts} {
  if {$parts <= 1 || [llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $low_parts / $parts)}]
  return [concat [register_split [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [register_split [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

set block [ord::get_db_block]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[register_gate $inst]} {
    regsub {\.slice\\?\[\d+\\?\]\.u_gate$} [$inst getName] {} register
    dict lappend registers $register $inst
  }
}
set moved_flops 0
dict for {register gates} $registers {
  set sinks {}
  foreach gate $gates {
    foreach iterm [register_gate_loads $gate] {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$iterm getNet] getName]]
    }
  }
  foreach gate $gates group [register_split $sinks [llength $gates]] {
    if {![llength $group]} {
      utl::error FLW 960 "register_gates_off: $register has more gates than flops"
    }
    set net [[$gate findITerm GCLK] getNet]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y old
      incr sum_x $x
      incr sum_y $y
      if {$old ne [$net getName]} {
        $iterm disconnect
        $iterm connect $net
        incr moved_flops
      }
    }
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    $gate setLocation [expr {$sum_x / [llength $group] - $width / 2}] [expr {$sum_y / [llength $group] - $height / 2}]
    $gate setPlacementStatus PLACED
  }
}
puts "register_gates_off: [dict size $registers] gated registers, $moved_flops flops given to another gate of their register"

# Split a gate whose flops still spread wide
# A gate drives its flops directly, and sign-off holds their clock pins to 60 ps of slew at TT.
# On the routed base of signoff-12 every pin over that lay on one of five ICGx4 leaf nets 10.3 to
# 21.9 um in half-perimeter, up to 102.1 ps, where the placement estimate had read at most 33.7
# ps; the fifth widest, at 10.4 um, stayed under 60 ps, and the median of the 84 ICGx4 nets was
# 3.0 um. So a group whose flops span more than split_span in half-perimeter is halved along its
# longer side, again while a part is still wider and has more than split_flops flops, and each
# part past the first gets a copy of the gate: the same cell on the same clock, enable and test
# enable nets, which gives its flops the same gated clock. The copies then go through the tree,
# the trim and the repairs as the gates do.
set split_span [expr {8.0 * [$block getDbUnitsPerMicron]}]
set split_flops 8
proc register_span {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set split_gates 0
set split_copies 0
set split_widest 0
foreach inst [$block getInsts] {
  if {![register_gate $inst]} {
    continue
  }
  set sinks {}
  foreach iterm [register_gate_loads $inst] {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set split_widest [expr {max($split_widest, [register_span $sinks])}]
  set pending [list $sinks]
  set parts {}
  while {[llength $pending]} {
    set pending [lassign $pending part]
    if {[register_span $part] > $split_span && [llength $part] > $split_flops} {
      lappend pending {*}[register_split $part 2]
    } else {
      lappend parts $part
    }
  }
  if {[llength $parts] < 2} {
    continue
  }
  incr split_gates
  set master [$inst getMaster]
  set index -1
  foreach part $parts {
    incr index
    set sum_x 0
    set sum_y 0
    foreach sink $part {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $part] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $part] - [$master getHeight] / 2}]
    if {$index == 0} {
      $inst setLocation $x $y
      continue
    }
    set name "register_gate_copy_[incr split_copies]"
    set copy [odb::dbInst_create $block $master $name]
    $copy setDoNotTouch [$inst isDoNotTouch]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin eq "GCLK" || $net eq "NULL"} {
        continue
      }
      # The test enable's leaf nets of the scan-enable tree are held; the copy joins one as a load.
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $held
    }
    foreach supply {VDD VSS} {
      if {[$copy findITerm $supply] ne "NULL" && [[$copy findITerm $supply] getNet] eq "NULL"} {
        [$copy findITerm $supply] connect [$block findNet $supply]
      }
    }
    set net [odb::dbNet_create $block ${name}_clk]
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts [format "register_gates_off: %d gates over %.1f um split, %d copies added (widest group before %.1f um)" \
  $split_gates [expr {double($split_span) / [$block getDbUnitsPerMicron]}] $split_copies \
  [expr {double($split_widest) / [$block getDbUnitsPerMicron]}]]
detailed_placement

# Hang the gated flops on the clock for the tree builder
# The tree builder pads a gate's branch to the register latency, as it did the bank gates, and a
# gate with its own subtree clocks it ahead of its flops. So the tree is built for the gated flops
# where they stand, as if they were free, and each gate later takes its flops back and stands in
# for a leaf buffer above them (register_gates_on.tcl).
set ::register_clock_gates {}
set flops 0
foreach inst [$block getInsts] {
  if {![register_gate $inst]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  set clock_net [$clock_iterm getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 961 "register_gates_off: [$inst getName]/CLK has no net"
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set loads [register_gate_loads $inst]
  set names {}
  foreach iterm $loads {
    lappend names [[$iterm getInst] getName]
    $iterm disconnect
    $iterm connect $clock_net
  }
  $clock_iterm disconnect
  lappend ::register_clock_gates [list [$inst getName] [$clock_net getName] [$gated_net getName] $names]
  incr flops [llength $loads]
}
puts "register_gates_off: [llength $::register_clock_gates] register gates off the clock, their $flops flops on it"
