# Clock routing layers and rule

# Route the clock nets on M4 and M5
# The tree is built and balanced with its wires on M4 and M5 (set_wire_rc in bank_clocks_off.tcl).
# Without a layer range of their own, the region nets of release 1.0.1 were routed 74% on M2 and
# M3, and the north trunk branch climbed 47 um on M3, which put the north regions 22 to 29 ps
# behind the south ones on the extraction.
set_routing_layers -clock M4-M5

# Double the trunk's spacing
# The trunk buffers are placed by script, so the tree builder's own rule never reaches their nets.
# Its width stays the one the tree was sized for.
create_ndr -name clock_trunk -spacing {*2}
set block [ord::get_db_block]
set trunk 0
foreach net [$block getNets] {
  if {[regexp {^clock_(root|centre|(south|north)_(west|east))_out$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
  }
}
if {$trunk != 6} {
  utl::error FLW 967 "clock_routing: expected 6 trunk nets, found $trunk"
}
puts "clock_routing: clock nets on M4 and M5, $trunk trunk nets at double spacing"
