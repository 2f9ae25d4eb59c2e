# Bank clock gates back on the tree

# Find the clock port behind a net
proc bank_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Collect the leaf buffers of each clock
set block [ord::get_db_block]
if {![info exists ::bank_clock_gates] || ![llength $::bank_clock_gates]} {
  utl::error FLW 932 "bank_clocks_on: no bank clock gates were taken off before the tree"
}
array unset leaves
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set root [bank_clock_root $input]
  if {$root ne ""} {
    lappend leaves($root) $inst
  }
}

# Hang each gate two levels above the nearest leaf
# The gate and the two buffers it skips take about the same time, so the bank clock pins arrive a
# little ahead of the flops' clock pins. That leaves the banks' 50 ps of hold to the flops'
# clock-to-output, and gives the read path the difference.
set worst 0.0
foreach entry $::bank_clock_gates {
  lassign $entry gate_name clock_name
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || ![info exists leaves($clock_name)]} {
    utl::error FLW 933 "bank_clocks_on: $gate_name or the leaves of $clock_name are gone"
  }
  lassign [$gate getLocation] gate_x gate_y
  set best NULL
  set best_distance 0
  foreach leaf $leaves($clock_name) {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $gate_x) + abs($leaf_y - $gate_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set tap [[$best findITerm A] getNet]
  set driver NULL
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [$driver findITerm A] ne "NULL"} {
    set tap [[$driver findITerm A] getNet]
  }
  [$gate findITerm CLK] connect $tap
  set worst [expr {max($worst, $best_distance / double([$block getDbUnitsPerMicron]))}]
}
puts [format "bank_clocks_on: %d bank clock gates on the tree, farthest leaf %.1f um" \
  [llength $::bank_clock_gates] $worst]
set ::bank_clock_gates {}
