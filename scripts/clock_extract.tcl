# Extraction for the clock reports

set database [file normalize $::env(EXTRACT_DATABASE)]
set spef [file normalize $::env(EXTRACT_SPEF)]
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach file [list $database $rc_file $rules] {
  if {![file exists $file]} {
    puts "clock_extract: FAIL $file is missing"
    exit 1
  }
}
file delete $spef
read_db $database

# Set the kit's via resistances
# The rules file carries none. With the kit's figures (setRC.tcl, in kilohms) on the cut layers,
# the SPEF of the signed-off database equals sign-off's own, byte for byte but for its date.
set cuts 0
set channel [open $rc_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    puts [format "clock_extract: %s at %.1f ohm a cut" $layer [expr {$kilohms * 1000.0}]]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  puts "clock_extract: FAIL no via resistance read from $rc_file"
  exit 1
}

# Extract once
# The kit has one rule set, so the same file serves every corner. The extractor leaves a table
# in the working folder, which is moved next to the SPEF.
file mkdir [file dirname $spef]
cd [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "clock_extract: wrote $spef from $database"
