# Region balance

# Find the registers under a net
proc region_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [string match BUF* [[$inst getMaster] getName]]} {
        # Dummy loads that balance the tree have an open output
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[register_gate $inst]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc mean_arrival {sinks} {
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set time [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  return [expr {$count ? $total / $count : ""}]
}

# Corrections measured on an extraction
# The balance runs on placement estimates, and the routed regions came out up to 26 ps apart
# from them (clock_corrections.tsv, written by scripts/clock_corrections.py from a region table
# on the clock-tree database and one on the extraction of the same tree routed). Each region's
# SS correction is added to its estimated mean, so that the regions are levelled as they will
# be routed. Without the file every correction is zero.
if {![info exists ::clock_corrections]} {
  set ::clock_corrections [dict create]
  set path [file join $::env(FLOW_SCRIPTS) clock_corrections.tsv]
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
      }
      if {![regexp {^(\d+_\d+_\d+)\t([-+]?[\d.]+)\t[-+]?[\d.]+\t[-+]?[\d.]+$} $line -> region ss]} {
        close $handle
        utl::error FLW 956 "clock_balance: unread line in $path: $line"
      }
      dict set ::clock_corrections $region $ss
    }
    close $handle
    puts "clock_balance: [dict size $::clock_corrections] region corrections from $path"
  }
}
proc clock_correction {tap} {
  if {[regexp {^clock_tap_(\d+_\d+_\d+)$} [$tap getName] -> region]
      && [dict exists $::clock_corrections $region]} {
    return [dict get $::clock_corrections $region]
  }
  return 0.0
}

# Delay the early regions
# Each region's tree is built alone, so a region with fewer registers or a shorter spread has
# fewer levels and arrives early. BUFx4 delay buffers go ahead of its tap in rounds, never more
# than the measured delay of one buffer fits into the gap, until every region is within the
# tolerance of the latest.
set block [ord::get_db_block]
set db [ord::get_db]
set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
set taps [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] {^clock_tap_\d+_\d+_\d+$}]]
if {!$taps} {
  utl::error FLW 955 "clock_balance: the design has no region taps"
}
set tolerance 8.0
set step 20.0
set added 0
# Buffer names count on across runs, since post_cts.tcl balances again after the gate trim
if {![info exists ::clock_delay_names]} {
  set ::clock_delay_names 0
}
set previous [dict create]
set counts [dict create]
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_\d+_\d+_\d+$} [$inst getName]]} {
      set time [mean_arrival [region_sinks [[$inst findITerm Y] getNet]]]
      if {$time ne ""} {
        dict set arrivals $inst [expr {$time + [clock_correction $inst]}]
      }
    }
  }

  # Measure what one buffer added in the last round
  set steps {}
  dict for {tap count} $counts {
    lappend steps [expr {([dict get $arrivals $tap] - [dict get $previous $tap]) / $count}]
  }
  if {[llength $steps]} {
    set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
  puts [format "clock_balance: round %d, region means %.1f to %.1f ps, %.1f ps a buffer" $round $earliest $latest $step]
  dict for {tap time} $arrivals {
    if {$time == $earliest || $time == $latest} {
      puts [format "clock_balance:   %s at %.1f ps" [$tap getName] $time]
    }
  }
  set previous $arrivals
  set counts [dict create]
  dict for {tap time} $arrivals {
    set count [expr {int(($latest - $time) / $step)}]
    if {$latest - $time <= $tolerance || $count < 1} {
      continue
    }
    dict set counts $tap $count
    set input [$tap findITerm A]
    set upper [$input getNet]
    lassign [$tap getLocation] x y
    for {set k 0} {$k < $count} {incr k} {
      set name "clock_delay_[incr ::clock_delay_names]"
      incr added
      set buffer [odb::dbInst_create $block $delay_master $name]
      [$buffer findITerm VDD] connect [$block findNet VDD]
      [$buffer findITerm VSS] connect [$block findNet VSS]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $upper
      [$buffer findITerm Y] connect $net
      $input connect $net
      set upper $net
    }
  }
  if {![dict size $counts]} {
    break
  }
}
puts "clock_balance: $added delay buffers ahead of the region taps"

# Trim with the tap's drive
# A gap smaller than one buffer is closed by sizing the tap. The tap's drive and its input load
# on the quadrant net move the region both ways (a BUFx4 tap made one region 20 ps earlier than a
# BUFx12), so every size is timed and the one nearest the latest region is kept. Where no tap
# size comes within the fine tolerance, one small delay buffer of each size is tried ahead of the
# tap with every tap size, since the gaps that sizing alone left in release 1.0.1 reached 25.9 ps.
set sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set fine_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}
set fine_tolerance 3.0

proc balance_best_tap {tap sinks latest sizes best best_gap} {
  set db [ord::get_db]
  foreach name $sizes {
    $tap swapMaster [$db findMaster $name]
    set trial [mean_arrival $sinks]
    if {$trial ne "" && abs($latest - $trial) < $best_gap} {
      set best [$tap getMaster]
      set best_gap [expr {abs($latest - $trial)}]
    }
  }
  $tap swapMaster $best
  return [list $best $best_gap]
}

set trimmed 0
set fine 0
dict for {tap time} $arrivals {
  if {$latest - $time <= $fine_tolerance} {
    continue
  }
  set sinks [region_sinks [[$tap findITerm Y] getNet]]
  set own_latest [expr {$latest - [clock_correction $tap]}]
  lassign [balance_best_tap $tap $sinks $own_latest $sizes [$tap getMaster] [expr {abs($latest - $time)}]] \
    best best_gap
  if {$best_gap > $fine_tolerance} {
    set name "clock_delay_[incr ::clock_delay_names]"
    incr added
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $fine_sizes 0]] $name]
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    lassign [$tap getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    set input [$tap findITerm A]
    set upper [$input getNet]
    $input disconnect
    [$buffer findITerm A] connect $upper
    [$buffer findITerm Y] connect $net
    $input connect $net
    estimate_parasitics -placement
    set fine_best ""
    set fine_gap $best_gap
    foreach fine_name $fine_sizes {
      $buffer swapMaster [$db findMaster $fine_name]
      lassign [balance_best_tap $tap $sinks $own_latest $sizes [$tap getMaster] 1e9] tap_master gap
      if {$gap < $fine_gap} {
        set fine_best [list $fine_name $tap_master]
        set fine_gap $gap
      }
    }
    if {$fine_best eq ""} {
      $input disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      $input connect $upper
      $tap swapMaster $best
      incr added -1
      incr ::clock_delay_names -1
      estimate_parasitics -placement
    } else {
      $buffer swapMaster [$db findMaster [lindex $fine_best 0]]
      $tap swapMaster [lindex $fine_best 1]
      set best [lindex $fine_best 1]
      set best_gap $fine_gap
      incr fine
      puts [format "clock_balance: %s behind a %s" [$tap getName] [lindex $fine_best 0]]
    }
  }
  incr trimmed
  puts [format "clock_balance: %s as %s, %.1f ps from the latest" [$tap getName] [$best getName] $best_gap]
}
puts "clock_balance: $fine fine delay buffers"
puts "clock_balance: $trimmed taps trimmed"
detailed_placement
