# Bank clocks off the tree

# Take the bank clock pins off their gates
# The tree builder would put the banks on a macro tree of their own, clocked well ahead of the
# flops. Without them each gate is a sink of the register tree, and the pins go back afterwards.
set block [ord::get_db_block]
set ::bank_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 931 "bank_clocks_off: [$inst getName]/$pin has no net"
    }
    lappend ::bank_clock_nets [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "bank_clocks_off: [llength $::bank_clock_nets] bank clock pins taken off"
