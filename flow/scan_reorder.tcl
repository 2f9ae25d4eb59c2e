# Scan chain order by clock net
#
# Sourced by post_cts.tcl once every register is on its final clock net (a leaf of the region
# tree or a register gate's output) and before timing repair. The chains are stitched at
# placement by place alone (scan_stitch.tcl), when no tree exists, so neighbours in a chain
# hang on different leaves. A shift hop is a flop's QN straight into the next flop's SI, about
# 30 ps at FF, and a hop into a flop that is clocked later than its source breaks hold. On the
# clock-tree database of cts-8 the hold repair put 8,650 buffers in, 3,300 of them in front of
# SI pins, mostly behind the gated registers, whose gates sit above their leaves.
#
# Each chain keeps its scan_in and scan_out ports and its flops; only their order changes. The
# flops that share a clock net are taken together, so that a hop between two of them sees no
# skew, and the clock nets follow one another in the order in which the placement order met
# them (the mean position of their flops in the chain). Within a clock net the flops follow a
# nearest-neighbour path from the flop nearest the previous one. A synchronizer's first stage
# keeps its second stage right behind it, and no chain ends on a first stage, as at the stitch.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc scan_reorder_name {inst} {
  regsub {\$_.*$} [$inst getName] ""
}
proc scan_reorder_stage_one {inst} {
  regexp {(^|[./])stage1(_q)?(\\\[|$)} [scan_reorder_name $inst]
}

# The flop whose SI pin is on a net, or "" at the chain's end
proc scan_reorder_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] > 1} {
    utl::error FLW 830 "scan_reorder: net [$net getName] drives [llength $found] SI pins"
  }
  return [lindex $found 0]
}

proc scan_reorder_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_reorder_length {insts} {
  set length 0
  set previous ""
  foreach inst $insts {
    if {$previous ne ""} {
      incr length [scan_reorder_distance $previous $inst]
    }
    set previous $inst
  }
  return $length
}

proc scan_reorder_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 831 "scan_reorder: [$inst getName] has no clock net"
  }
  return [$net getName]
}

proc scan_reorder_cross {insts} {
  set cross 0
  set previous ""
  foreach inst $insts {
    set clock [scan_reorder_clock $inst]
    if {$previous ne "" && $clock ne $previous} {
      incr cross
    }
    set previous $clock
  }
  return $cross
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance x_um y_um"
set totals {0 0 0 0 0}
set removed 0
for {set c 0} {[$block findBTerm "scan_in\[$c\]"] ne "NULL"} {incr c} {
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set out_port [$block findBTerm "scan_out\[$c\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 832 "scan_reorder: scan_in\[$c\] has no scan_out\[$c\]"
  }
  set in_net [$in_port getNet]

  # Trace the chain as stitched
  set chain {}
  set net $in_net
  while {[set inst [scan_reorder_next $net]] ne ""} {
    if {[llength $chain] > 20000} {
      utl::error FLW 833 "scan_reorder: chain $c does not end"
    }
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $chain] == 0} {
    utl::error FLW 834 "scan_reorder: chain $c has no flop"
  }

  # The scan output's port buffer, which the stitch hung on the last flop's QN net
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 835 "scan_reorder: scan_out\[$c\] is not driven by its port buffer"
  }
  # The flow's repair may have put buffers between the last flop and the port buffer. They are
  # traced back to the last flop's QN net, and those left without a load are removed below.
  set out_input [[$driver getInst] findITerm A]
  set between {}
  set tail [$out_input getNet]
  while {$tail ne $net} {
    set upper [$tail getFirstOutput]
    if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]
        || [llength $between] > 8} {
      utl::error FLW 836 "scan_reorder: chain $c ends on [[$out_input getNet] getName], not on its last flop"
    }
    lappend between [$upper getInst]
    set tail [[[$upper getInst] findITerm A] getNet]
  }

  # Units: a synchronizer first stage with its second stage behind it, every other flop alone
  set units {}
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set inst [lindex $chain $i]
    set next [lindex $chain [expr {$i + 1}]]
    if {[scan_reorder_stage_one $inst] && $next ne ""} {
      regsub {stage1} [scan_reorder_name $inst] stage2 partner
      if {[scan_reorder_name $next] eq $partner} {
        lappend units [list $i $inst $next]
        incr i
        continue
      }
    }
    lappend units [list $i $inst]
  }

  # Group the units by the clock net of their first flop, in the order of their mean position
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [scan_reorder_clock [lindex $unit 1]] $unit
  }
  set order {}
  dict for {clock members} $groups {
    set sum 0.0
    foreach unit $members {
      set sum [expr {$sum + [lindex $unit 0]}]
    }
    lappend order [list [expr {$sum / [llength $members]}] $clock]
  }

  # Walk each group from the flop nearest the previous one
  set new {}
  set last ""
  foreach entry [lsort -real -index 0 $order] {
    set left [dict get $groups [lindex $entry 1]]
    while {[llength $left] > 0} {
      set best 0
      if {$last ne ""} {
        set best_distance -1
        for {set k 0} {$k < [llength $left]} {incr k} {
          set distance [scan_reorder_distance $last [lindex $left $k 1]]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $k
            set best_distance $distance
          }
        }
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend new {*}[lrange $unit 1 end]
      set last [lindex $unit end]
    }
  }

  # No chain ends on a first stage: move a lone one ahead of the flop before it
  if {[scan_reorder_stage_one [lindex $new end]]} {
    set n [llength $new]
    set new [concat [lrange $new 0 [expr {$n - 3}]] [list [lindex $new end] [lindex $new end-1]]]
    if {[scan_reorder_stage_one [lindex $new end]]} {
      utl::error FLW 837 "scan_reorder: chain $c would end on a synchronizer first stage"
    }
  }
  if {[llength $new] != [llength $chain] || [llength [lsort -unique $new]] != [llength $chain]} {
    utl::error FLW 838 "scan_reorder: chain $c lost or doubled flops"
  }

  # Connect the new order
  set previous_net $in_net
  set position 0
  foreach inst $new {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    puts $report [format "%d %d %s %.3f %.3f" $c $position [$inst getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr position
  }
  $out_input disconnect
  $out_input connect $previous_net
  foreach buffer $between {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }

  set before_cross [scan_reorder_cross $chain]
  set after_cross [scan_reorder_cross $new]
  set before_length [scan_reorder_length $chain]
  set after_length [scan_reorder_length $new]
  puts [format "scan_reorder: chain %d, %d flops on %d clock nets, hops across clock nets %d to %d,\
    %.0f to %.0f um from flop to flop" $c [llength $new] [dict size $groups] $before_cross $after_cross \
    [expr {double($before_length) / $dbu}] [expr {double($after_length) / $dbu}]]
  set totals [list [expr {[lindex $totals 0] + [llength $new]}] [expr {[lindex $totals 1] + $before_cross}] \
    [expr {[lindex $totals 2] + $after_cross}] [expr {[lindex $totals 3] + $before_length}] \
    [expr {[lindex $totals 4] + $after_length}]]
}
close $report
if {$c == 0} {
  utl::error FLW 839 "scan_reorder: the design has no scan_in\[0\] port"
}
lassign $totals flops before_cross after_cross before_length after_length
puts "scan_reorder: $removed buffers ahead of the scan outputs left without a load and removed"
puts [format "scan_reorder: %d chains, %d flops, hops across clock nets %d to %d, %.0f to %.0f um" \
  $c $flops $before_cross $after_cross [expr {double($before_length) / $dbu}] \
  [expr {double($after_length) / $dbu}]]
