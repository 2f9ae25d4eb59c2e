# Leaves levelled with their region's register gates
#
# Sourced by post_cts.tcl after register_gates_trim.tcl, before the second region balance. The
# gate trim aims every gate at one target, but a gate's insertion delay (the ICG and its 31
# loads) keeps some gated groups later than the leaves of their own region, whatever size and
# net they get: on the clock-tree database of cts-9's attempt G2 (placement estimate, SS) the
# gated registers of region 0,2,1 arrived at 413.7 ps and its leaves' registers at 389.1 ps, and
# the routed tree kept that gap, since extracted less estimated arrival is the same across one
# region (run record route-5). The region balance then levels the regions' means only.
#
# So in each region whose gated registers arrive more than lt_region_gap after its leaves, every
# leaf net whose registers arrive more than lt_leaf_gap before the gated mean gets a delay
# buffer, of the size that brings the leaf's registers nearest the gated mean. The buffer goes
# ahead of the leaf buffer, or, where the leaf net also clocks register gates, between the leaf
# buffer and the net's registers alone, so that the gates keep their time. Each buffer is sized again on a new estimate, and removed where no size brings the
# leaf nearer than it was without one. Corrections for the extraction are per region, so they
# do not enter here. Variables carry the prefix lt_, since hooks are sourced inside one proc.

set lt_block [ord::get_db_block]
set lt_db [ord::get_db]
set lt_region_gap 5.0
set lt_leaf_gap 4.0
set lt_sizes {}
foreach lt_name {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L} {
  set lt_master [$lt_db findMaster $lt_name]
  if {$lt_master eq "NULL"} {
    utl::error FLW 975 "clock_leaf_trim: no master $lt_name"
  }
  lappend lt_sizes $lt_master
}

proc leaf_trim_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc leaf_trim_mean {iterms} {
  set total 0.0
  set count 0
  foreach iterm $iterms {
    set time [get_property [leaf_trim_pin $iterm] arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# A region's leaf nets, each with its registers, and the registers of its register gates
# A leaf net drives registers and no buffer; a bank's clock gate (an ICG that drives a bank) is
# not a register here. A first trial counted the bank gates on a region's first net as
# registers, and so delayed whole regions with their register gates (0,2,1, 1,1,0 and 2,1,0:
# gated registers 25 to 27 ps later, placement estimate, SS).
proc leaf_trim_region {tap} {
  set leaves {}
  set gated {}
  set nets [list [[$tap findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    set registers {}
    set gates 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          incr buffers
        }
      } elseif {[register_gate $inst]} {
        lappend gated {*}[register_gate_loads $inst]
        incr gates
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] && !$buffers} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]
          && ![regexp {^clock_tap_} [[$driver getInst] getName]]} {
        lappend leaves [list [$driver getInst] $registers $gates]
      }
    }
  }
  return [list $leaves $gated]
}

estimate_parasitics -placement
set lt_plans {}
set lt_regions 0
foreach lt_tap [$lt_block getInsts] {
  if {![regexp {^clock_tap_(\d+_\d+_\d+)$} [$lt_tap getName] -> lt_region]} {
    continue
  }
  lassign [leaf_trim_region $lt_tap] lt_leaves lt_gated
  if {![llength $lt_gated] || ![llength $lt_leaves]} {
    continue
  }
  set lt_gated_mean [leaf_trim_mean $lt_gated]
  set lt_all {}
  foreach lt_leaf $lt_leaves {
    lappend lt_all {*}[lindex $lt_leaf 1]
  }
  set lt_leaf_mean [leaf_trim_mean $lt_all]
  if {$lt_gated_mean eq "" || $lt_leaf_mean eq ""} {
    utl::error FLW 976 "clock_leaf_trim: region $lt_region has no timed registers"
  }
  puts [format "clock_leaf_trim: region %s, gated registers %.1f ps, leaves %.1f ps" \
    $lt_region $lt_gated_mean $lt_leaf_mean]
  if {$lt_gated_mean - $lt_leaf_mean <= $lt_region_gap} {
    continue
  }
  incr lt_regions
  foreach lt_leaf $lt_leaves {
    lassign $lt_leaf lt_buffer lt_registers lt_gates
    set lt_time [leaf_trim_mean $lt_registers]
    if {$lt_time ne "" && $lt_gated_mean - $lt_time > $lt_leaf_gap} {
      lappend lt_plans [list $lt_buffer $lt_registers $lt_gated_mean [expr {$lt_gated_mean - $lt_time}] $lt_gates]
    }
  }
}

# Insert and size
proc leaf_trim_size {delay registers target sizes} {
  set best [$delay getMaster]
  set best_gap 1e9
  foreach master $sizes {
    $delay swapMaster $master
    set trial [leaf_trim_mean $registers]
    if {$trial ne "" && abs($trial - $target) < $best_gap} {
      set best $master
      set best_gap [expr {abs($trial - $target)}]
    }
  }
  $delay swapMaster $best
  return $best_gap
}

# The pins that move to the delay buffer's output: the leaf buffer's input, or the registers
proc leaf_trim_moved {buffer registers gates} {
  return [expr {$gates ? $registers : [list [$buffer findITerm A]]}]
}

set lt_count 0
set lt_added {}
set lt_behind 0
foreach lt_plan $lt_plans {
  lassign $lt_plan lt_buffer lt_registers lt_target lt_gap lt_gates
  set lt_moved [leaf_trim_moved $lt_buffer $lt_registers $lt_gates]
  set lt_upper [[lindex $lt_moved 0] getNet]
  lassign [$lt_buffer getLocation] lt_x lt_y
  set lt_name "clock_leaf_delay_[incr lt_count]"
  set lt_delay [odb::dbInst_create $lt_block [lindex $lt_sizes 0] $lt_name]
  [$lt_delay findITerm VDD] connect [$lt_block findNet VDD]
  [$lt_delay findITerm VSS] connect [$lt_block findNet VSS]
  $lt_delay setLocation $lt_x $lt_y
  $lt_delay setPlacementStatus PLACED
  set lt_net [odb::dbNet_create $lt_block ${lt_name}_out]
  $lt_net setSigType CLOCK
  foreach lt_pin $lt_moved {
    $lt_pin disconnect
  }
  [$lt_delay findITerm A] connect $lt_upper
  [$lt_delay findITerm Y] connect $lt_net
  foreach lt_pin $lt_moved {
    $lt_pin connect $lt_net
  }
  if {$lt_gates} {
    incr lt_behind
  }
  lappend lt_added [list $lt_delay $lt_moved $lt_upper $lt_net $lt_registers $lt_target $lt_gap]
}

# Two passes of sizing, each on a new estimate that includes the new buffers' nets
for {set lt_pass 1} {$lt_pass <= 2} {incr lt_pass} {
  estimate_parasitics -placement
  foreach lt_entry $lt_added {
    lassign $lt_entry lt_delay lt_moved lt_upper lt_net lt_registers lt_target
    leaf_trim_size $lt_delay $lt_registers $lt_target $lt_sizes
  }
}

# A buffer that leaves its leaf no nearer the gated mean than the gap it had without one goes
estimate_parasitics -placement
set lt_kept 0
set lt_removed 0
foreach lt_entry $lt_added {
  lassign $lt_entry lt_delay lt_moved lt_upper lt_net lt_registers lt_target lt_gap
  set lt_time [leaf_trim_mean $lt_registers]
  if {$lt_time ne "" && abs($lt_time - $lt_target) < $lt_gap} {
    incr lt_kept
    continue
  }
  foreach lt_pin $lt_moved {
    $lt_pin disconnect
  }
  [$lt_delay findITerm A] disconnect
  odb::dbInst_destroy $lt_delay
  odb::dbNet_destroy $lt_net
  foreach lt_pin $lt_moved {
    $lt_pin connect $lt_upper
  }
  incr lt_removed
}
estimate_parasitics -placement
puts "clock_leaf_trim: $lt_regions regions with gated registers late on their leaves, [llength $lt_plans] leaves early ($lt_behind of them behind their leaf buffer, which also clocks register gates), $lt_kept delay buffers kept, $lt_removed removed"
foreach lt_tap [$lt_block getInsts] {
  if {![regexp {^clock_tap_(\d+_\d+_\d+)$} [$lt_tap getName] -> lt_region]} {
    continue
  }
  lassign [leaf_trim_region $lt_tap] lt_leaves lt_gated
  if {![llength $lt_gated] || ![llength $lt_leaves]} {
    continue
  }
  set lt_all {}
  foreach lt_leaf $lt_leaves {
    lappend lt_all {*}[lindex $lt_leaf 1]
  }
  puts [format "clock_leaf_trim: after: region %s, gated registers %.1f ps, leaves %.1f ps" \
    $lt_region [leaf_trim_mean $lt_gated] [leaf_trim_mean $lt_all]]
}
