# Timing model of one corner

set design $::env(VIEWS_DESIGN)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set output $::env(VIEWS_OUTPUT)
set database $::env(VIEWS_DATABASE)
set spef $output/${design}_$corner.spef
set sdc $output/${design}_${mode}_$corner.sdc
set result $output/${design}_$corner.lib
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "views: FAIL $file is missing"
    exit 1
  }
}
file delete $result

# Load this corner alone
# With several corners loaded, every model gets the slow corner's clock-to-output, which hides
# hold misses at the top.
source [file dirname [info script]]/views_corner.tcl
read_db $database
read_spef $spef

# Read the stand-alone constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc, which the top would read
# as hold margin that flat timing doesn't have.
set input [open $sdc]
set model_sdc $output/work/${design}_${mode}_${corner}.model.sdc
set file [open $model_sdc w]
set dropped 0
foreach line [split [read $input] \n] {
  if {[string match set_driving_cell* $line]} {
    incr dropped
    continue
  }
  puts $file $line
}
close $input
close $file
read_sdc $model_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
puts "views: $mode constraints at $corner, $dropped driving cells left out"

# Write the model
write_timing_model -library_name ${design}_$corner -cell_name $design $result
puts "views: wrote $result"
