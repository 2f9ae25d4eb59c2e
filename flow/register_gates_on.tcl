# Register clock gates back on the tree

set block [ord::get_db_block]
if {![info exists ::register_clock_gates] || ![llength $::register_clock_gates]} {
  utl::error FLW 962 "register_gates_on: no register gates were taken off before the tree"
}

proc register_mean_arrival {pins} {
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

proc register_input_net {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return [$input getNet]
}

# Find each gate's flops on the built tree
# A gate's target is the mean arrival that its flops have on the tree's leaves, and its home
# leaf is the one that drives most of them.
estimate_parasitics -placement
set plans {}
foreach entry $::register_clock_gates {
  lassign $entry gate_name clock_name gated_name flop_names
  set gate [$block findInst $gate_name]
  set gated [$block findNet $gated_name]
  if {$gate eq "NULL" || $gated eq "NULL"} {
    utl::error FLW 964 "register_gates_on: gate $gate_name or its net is gone"
  }
  set iterms {}
  set pins {}
  set homes [dict create]
  foreach name $flop_names {
    set iterm [[$block findInst $name] findITerm CLK]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 968 "register_gates_on: $name is on an undriven clock net"
    }
    dict incr homes [[$driver getInst] getName]
    lappend iterms $iterm
    lappend pins [get_pins $name/CLK]
  }
  set target [register_mean_arrival $pins]
  set home [lindex [lsort -stride 2 -index 1 -integer -decreasing $homes] 0]
  lappend plans [list $gate $gated $iterms $pins $target $home]
}

# Give each gate its flops back
foreach plan $plans {
  lassign $plan gate gated iterms
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $gated
  }
}

# Cut the leaves that drive nothing now
# Each stays on its input net as a dummy load, cut to the smallest buffer, as the tree builder's own
# dummy loads do. Destroying them made the later repair_design crash (signal 11 in
# dbNetwork::net).
set removed 0
set dummy_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set leaf_inputs [dict create]
foreach plan $plans {
  set home [lindex $plan 5]
  dict set leaf_inputs $home [register_input_net [$block findInst $home]]
}
foreach leaf $::clock_leaf_buffers {
  set output [[$leaf findITerm Y] getNet]
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    if {![dict exists $leaf_inputs [$leaf getName]]} {
      dict set leaf_inputs [$leaf getName] [register_input_net $leaf]
    }
    [$leaf findITerm Y] disconnect
    odb::dbNet_destroy $output
    $leaf swapMaster $dummy_master
    incr removed
  }
}
estimate_parasitics -placement

# Hang each gate above its home leaf, and size it
# The gate stands in for the leaf buffer, so it goes on the leaf's input net, or one level higher
# where its flops need the time, with the size whose flops arrive nearest the target. One level
# is preferred within 5 ps, since its enable sees the clock a buffer later. The trials keep the
# nets' estimates from before the gates joined, and the design is estimated again afterwards.
set db [ord::get_db]
set sizes {}
foreach name {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 965 "register_gates_on: no master $name"
  }
  lappend sizes $master
}
set gaps {}
set offsets {}
set raised 0
foreach plan $plans {
  lassign $plan gate gated iterms pins target home
  set lower [dict get $leaf_inputs $home]
  if {$lower eq "NULL"} {
    utl::error FLW 969 "register_gates_on: the home leaf of [$gate getName] has no input net"
  }
  set upper [expr {[$lower getFirstOutput] eq "NULL" ? "NULL" :
    [register_input_net [[$lower getFirstOutput] getInst]]}]
  set choice ""
  foreach net [concat [list $lower] [expr {$upper eq "NULL" ? {} : [list $upper]}]] {
    [$gate findITerm CLK] connect $net
    foreach master $sizes {
      $gate swapMaster $master
      set trial [register_mean_arrival $pins]
      if {$target eq "" || $trial eq ""} {
        continue
      }
      set gap [expr {abs($trial - $target) + ($net eq $lower ? 0.0 : 5.0)}]
      if {$choice eq "" || $gap < [lindex $choice 2]} {
        set choice [list $net $master $gap [expr {$trial - $target}]]
      }
    }
    [$gate findITerm CLK] disconnect
  }
  if {$choice eq ""} {
    utl::error FLW 967 "register_gates_on: no arrival at the flops of [$gate getName]"
  }
  lassign $choice net master gap offset
  [$gate findITerm CLK] connect $net
  $gate swapMaster $master
  if {$net ne $lower} {
    incr raised
  }
  lappend gaps [expr {abs($offset)}]
  lappend offsets $offset
}
estimate_parasitics -placement
set gaps [lsort -real $gaps]
set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
puts [format "register_gates_on: %d register gates on the tree, %d one level higher, %d emptied leaves cut" \
  [llength $plans] $raised $removed]
puts [format "register_gates_on: gate flops against their leaves, median gap %.1f ps, largest %.1f ps, mean offset %+.1f ps" \
  [lindex $gaps [expr {[llength $gaps] / 2}]] [lindex $gaps end] $mean]
set ::register_clock_gates {}
