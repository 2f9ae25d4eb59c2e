# Bank clocks back on

# Reconnect the bank clock pins
set block [ord::get_db_block]
if {![info exists ::bank_clock_nets] || ![llength $::bank_clock_nets]} {
  utl::error FLW 932 "bank_clocks_on: no bank clock pins were taken off before the tree"
}
foreach entry $::bank_clock_nets {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error FLW 933 "bank_clocks_on: $inst_name or $net_name is gone"
  }
  [$inst findITerm $pin] connect $net
}
puts "bank_clocks_on: [llength $::bank_clock_nets] bank clock pins reconnected"
set ::bank_clock_nets {}
