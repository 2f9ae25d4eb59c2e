# Extraction for the clock reports

set database [file normalize $::env(EXTRACT_DATABASE)]
set spef [file normalize $::env(EXTRACT_SPEF)]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach file [list $database $rules] {
  if {![file exists $file]} {
    puts "clock_extract: FAIL $file is missing"
    exit 1
  }
}
file delete $spef
read_db $database

source [file join [file dirname [file normalize [info script]]] .. flow via_resistance.tcl]

# Extract once
# The kit has one rule set, so the same file serves every corner. The extractor leaves a table
# in the working folder, which is moved next to the SPEF.
file mkdir [file dirname $spef]
cd [file dirname $spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "clock_extract: wrote $spef from $database"
