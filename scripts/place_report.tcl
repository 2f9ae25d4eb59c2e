# Placed design report

set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow/results/asap7/rmp/base"}]
set reports [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "build/flow/reports"}]
set database [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "$results/3_place.odb"}]
if {![file exists $database]} {
  puts "place_report: $database is missing"
  exit 1
}
file mkdir $reports

# Read the slow corner
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach library [glob $library_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib
puts "place_report: reading $database"
read_db $database
read_sdc constraints/rmp_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Count cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Write the report
set name [file rootname [file tail $database]]
set report [open $reports/place_report_$name.txt w]
proc line {report text} {
  puts $report $text
  puts "place_report: $text"
}
line $report "database $database, slow corner (SS), placement parasitics"
line $report [format "cells %d, cell area %.1f um2, taps %.1f um2, banks %.1f um2" $cells $cell_area $tap_area $macro_area]
line $report [format "core %.2f x %.2f um, utilization %.1f%%" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $utilization]
line $report [format "SLVT cells %d, %.1f%% of cells" $slvt [expr {100.0 * $slvt / $cells}]]
line $report [format "setup WNS %.1f ps, TNS %.1f ps" [expr {min(0, [sta::worst_slack_cmd max] * 1e12)}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
line $report [format "hold WNS %.1f ps (ideal clocks)" [expr {min(0, [sta::worst_slack_cmd min] * 1e12)}]]

# List the worst paths
line $report "worst setup paths (slack ps, start, end):"
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $worst] 0 9] {
  line $report [format "  %8.1f  %s  ->  %s" {*}$entry]
}
close $report

# Detail the worst path
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $reports/place_worst_path_$name.txt
puts "place_report: written to $reports/place_report_$name.txt and place_worst_path_$name.txt"
