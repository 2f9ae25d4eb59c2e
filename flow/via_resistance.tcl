# Cut resistances for extraction

# Set the kit's via resistances on the cut layers
# The extraction rules carry none. With the kit's figures (setRC.tcl, in kilohms) on the cut
# layers, the SPEF of the signed-off database equals sign-off's own, byte for byte but for its
# date. Without them every via extracts at 0 ohm.
set via_rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {![file exists $via_rc_file]} {
  error "via_resistance: $via_rc_file is missing"
}
set via_cuts 0
set channel [open $via_rc_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts [format "via_resistance: %s at %.1f ohm a cut" $layer [expr {$kilohms * 1000.0}]]
    incr via_cuts
  }
}
close $channel
if {$via_cuts == 0} {
  error "via_resistance: no via resistance read from $via_rc_file"
}
