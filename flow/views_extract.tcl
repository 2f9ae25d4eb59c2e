# Parasitics of the routed block

set design $::env(VIEWS_DESIGN)
set corners $::env(VIEWS_CORNERS)
set output [file normalize $::env(VIEWS_OUTPUT)]
set database [file normalize $::env(VIEWS_DATABASE)]
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach file [list $database $rules] {
  if {![file exists $file]} {
    puts "views: FAIL $file is missing"
    exit 1
  }
}
foreach corner $corners {
  file delete $output/${design}_$corner.spef
}

# Extract once
# The kit has one rule set, so every corner gets the same parasitics. The extractor leaves a
# capacitance table in the working folder, which is kept out of the project's tree.
read_db $database
source [file join [file dirname [file normalize [info script]]] via_resistance.tcl]
cd $output/work
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
set first $output/${design}_[lindex $corners 0].spef
write_spef $first

# Copy it under each corner's name
foreach corner [lrange $corners 1 end] {
  file copy -force $first $output/${design}_$corner.spef
}
puts "views: wrote [join [lmap corner $corners { string cat ${design}_$corner.spef }] {, }], one extraction with [file tail $rules]"
