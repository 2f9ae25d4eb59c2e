# Bank clock gates off the tree

# Take the bank clock gates off the clock
# The tree builder treats each gate as a macro sink and pads its branch with delay buffers to the
# register tree's latency, which left the banks 500 ps after their flops. The gates go back on the
# built tree afterwards, two levels above the nearest leaf buffer (bank_clocks_on.tcl).
set block [ord::get_db_block]
set ::bank_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 931 "bank_clocks_off: [$inst getName]/$pin has no net"
    }
    set gate NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      utl::error FLW 934 "bank_clocks_off: [$inst getName]/$pin is not driven by a clock gate"
    }
    set clock_iterm [$gate findITerm CLK]
    set clock_net [$clock_iterm getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 935 "bank_clocks_off: [$gate getName]/CLK has no net"
    }
    lappend ::bank_clock_gates [list [$gate getName] [$clock_net getName]]
    $clock_iterm disconnect
  }
}
puts "bank_clocks_off: [llength $::bank_clock_gates] bank clock gates taken off the clock"

# Size the bank gates for the bank clock pin
# A bank clock pin is 25 fF, which took an ICGx1 193 ps to drive at SS.
set db [ord::get_db]
set gate_master [$db findMaster $::env(BANK_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  utl::error FLW 936 "bank_clocks_off: no master $::env(BANK_CLOCK_GATE)"
}
foreach entry $::bank_clock_gates {
  [$block findInst [lindex $entry 0]] swapMaster $gate_master
}
puts "bank_clocks_off: bank clock gates sized to $::env(BANK_CLOCK_GATE)"

# Estimate clock wires on M4 and M5
# The platform's mean clock wire (51 ohm/um) is about three times M5's.
set_wire_rc -clock -layers {M4 M5}
puts "bank_clocks_off: clock wires estimated on M4 and M5"
