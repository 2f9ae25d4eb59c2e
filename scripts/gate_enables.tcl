# Register gate enables at SS

set database $::env(GATES_DATABASE)
set spef [expr {[info exists ::env(GATES_SPEF)] ? $::env(GATES_SPEF) : "none"}]
set sdc [expr {[info exists ::env(GATES_SDC)] ? $::env(GATES_SDC) : "constraints/rmp_func.sdc"}]
foreach file [concat $database $sdc [expr {$spef eq "none" ? {} : $spef}]] {
  if {![file exists $file]} {
    puts "gate_enables: FAIL $file is missing"
    exit 1
  }
}

# Read the slow corner
source [file dirname [info script]]/clock_session.tcl
read_corner_libraries ss gate_enables
puts "gate_enables: reading $database"
read_db $database
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef
  set parasitics "SPEF $spef"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "gate_enables: SS, $parasitics, propagated clocks"

# Collect the register gates by group
# A register gate drives flops only. Its group is its name up to the slice.
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set flops {}
  set other 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr other
    } else {
      lappend flops [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$other || ![llength $flops]} {
    continue
  }
  regsub {\.slice\\?\[\d+\\?\]\.u_gate$} [$inst getName] {} group
  dict lappend groups $group [list [$inst getName] $flops]
}
if {![dict size $groups]} {
  puts "gate_enables: FAIL the design has no register gates"
  exit 1
}

proc pin_time {pin property} {
  set time [get_property $pin $property]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    puts "gate_enables: FAIL no $property at [get_full_name $pin]"
    exit 1
  }
  return $time
}

# Report each group's worst enable slack and how early its gates see the clock
puts [format "gate_enables: %-28s %5s %6s %10s %10s" group gates flops "slack, ps" "early, ps"]
set worst ""
dict for {group gates} $groups {
  set slack ""
  set early ""
  set flop_count 0
  foreach gate $gates {
    lassign $gate name flops
    incr flop_count [llength $flops]
    set gate_slack [pin_time [get_pins $name/ENA] slack_max]
    set gate_clock [pin_time [get_pins $name/CLK] arrival_max_rise]
    set total 0.0
    foreach flop $flops {
      set total [expr {$total + [pin_time $flop arrival_max_rise]}]
    }
    set lead [expr {$total / [llength $flops] - $gate_clock}]
    if {$slack eq "" || $gate_slack < $slack} {
      set slack $gate_slack
    }
    if {$early eq "" || $lead > $early} {
      set early $lead
    }
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  puts [format "gate_enables: %-28s %5d %6d %10.1f %10.1f" $group [llength $gates] $flop_count $slack $early]
}
puts [format "gate_enables: worst enable slack %.1f ps at SS" $worst]
