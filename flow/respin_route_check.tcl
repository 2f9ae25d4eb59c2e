# Respin route check: the router's checker around the rerouted nets
#
# Run by respin_route.tcl in a session of its own on a database written for it
# (RESPIN_CHECK_DB), since the checker keeps the design that it read first: a second check in the
# ECO session judged the wires of the round before. Checks each box of RESPIN_CHECK_BOXES into
# RESPIN_CHECK_REPORT with the box's number appended.

foreach name {RESPIN_CHECK_DB RESPIN_CHECK_BOXES RESPIN_CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "respin_route_check: $name is not set"
  }
}

read_db $::env(RESPIN_CHECK_DB)

set index 0
foreach box $::env(RESPIN_CHECK_BOXES) {
  incr index
  drt::check_drc -box $box -output_file $::env(RESPIN_CHECK_REPORT)_$index.rpt \
    -marker_name respin_check_$index
}
puts "respin_route_check: $index boxes checked"
