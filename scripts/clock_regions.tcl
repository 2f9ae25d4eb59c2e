# Clock arrival by balance region, one corner

set database $::env(REGIONS_DATABASE)
set spef $::env(REGIONS_SPEF)
set corner $::env(REGIONS_CORNER)
set result $::env(REGIONS_RESULT)
set sdc [expr {[info exists ::env(REGIONS_SDC)] ? $::env(REGIONS_SDC) : "constraints/rmp_func.sdc"}]
foreach file [concat $database $sdc [expr {$spef eq "none" ? {} : $spef}]] {
  if {![file exists $file]} {
    puts "clock_regions: FAIL $file is missing"
    exit 1
  }
}

# Read the corner's libraries
source [file dirname [info script]]/clock_session.tcl
read_corner_libraries $corner clock_regions
puts "clock_regions: $corner corner, reading $database"
read_db $database

# Load the parasitics before the SDC, whose port budgets follow the propagated clocks
# Without a SPEF the clock wires are estimated on M4 and M5, as the tree is built.
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
  set parasitics "placement estimate, clock wires on M4 and M5"
} else {
  read_spef $spef
  set parasitics "SPEF $spef"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock_regions: $parasitics, propagated clocks"

set faults {}
if {$spef ne "none"} {
  lassign [bare_clock_nets] clock_nets bare
  puts "clock_regions: $clock_nets clock nets, [llength $bare] without parasitics"
  if {[llength $bare]} {
    lappend faults "[llength $bare] clock nets have no parasitics, first [lindex $bare 0]"
  }
}

# Find each region's registers below its tap
# The walk passes the region tree's buffers and the register gates. Bank gates and dummy loads
# end it.
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {*DFF*} $master] || [string match {SDF*} $master]}]
}

# A register gate drives registers only, a bank gate a bank's clock pin
proc register_gate_net {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![is_register [$iterm getInst]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set block [ord::get_db_block]
set regions [dict create]
set tapped [dict create]
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_tap_(\d+_\d+_\d+)$} [$inst getName] -> region]} {
    continue
  }
  set pins {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      set output [$sink findITerm Y]
      set gated [$sink findITerm GCLK]
      if {[string match BUF* [[$sink getMaster] getName]] && $output ne "NULL"} {
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {$gated ne "NULL" && [$gated getNet] ne "NULL" && [register_gate_net [$gated getNet]]} {
        lappend nets [$gated getNet]
      } elseif {[is_register $sink]} {
        set pin [get_pins [$sink getName]/[[$iterm getMTerm] getName]]
        lappend pins $pin
        dict set tapped [$sink getName] 1
      } else {
        incr gates
      }
    }
  }
  dict set regions $region [list [get_pins [$inst getName]/A] $pins]
}
if {![dict size $regions]} {
  lappend faults "the design has no region taps"
}

# Count the clk registers outside every region
set outside 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [dict exists $tapped [$inst getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "clk"} {
    incr outside
  }
}
puts "clock_regions: [dict size $regions] regions, [dict size $tapped] registers below taps,\
  $outside clk registers outside, $gates other sinks"

# Measure each region
set output [open $result w]
puts $output "parasitics $corner $parasitics"
set every {}
set means {}
set widest 0.0
set widest_region -
foreach region [lsort -dictionary [dict keys $regions]] {
  lassign [dict get $regions $region] tap pins
  set tap_arrival [get_property $tap arrival_max_rise]
  set tap_arrival [expr {[string is double -strict $tap_arrival] ? [format %.1f $tap_arrival] : "-"}]
  set figures [arrival_figures $pins]
  lassign $figures count timed low mean high spread
  if {$count == 0 || $timed < $count} {
    lappend faults "region $region has $count registers, $timed of them timed"
    continue
  }
  lappend every {*}$pins
  lappend means $mean
  if {$spread > $widest} {
    set widest $spread
    set widest_region $region
  }
  puts $output "region $corner $region $tap_arrival $figures"
  puts "clock_regions: region $region, tap input $tap_arrival ps: registers, timed, min, mean, max, spread, offset (ps): $figures"
}

# Time the trunk
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[regexp {^clock_(root|centre|north_west|north_east|south_west|south_east|delay_\d+)$} [$inst getName]] ?
      [$inst getName] : [continue]}}]] {
  set times {}
  foreach pin {A Y} {
    set time [get_property [get_pins $inst/$pin] arrival_max_rise]
    lappend times [expr {[string is double -strict $time] ? [format %.1f $time] : "-"}]
  }
  puts $output "trunk $corner $inst [join $times { }]"
  puts "clock_regions: trunk $inst, input and output [join $times { and }] ps"
}

# Split the spread
if {[llength $means]} {
  set figures [arrival_figures $every]
  set between [format %.1f [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  puts $output "total $corner $figures"
  puts $output "split $corner $between $widest $widest_region"
  puts "clock_regions: all regions: registers, timed, min, mean, max, spread, offset (ps): $figures"
  puts "clock_regions: region means spread $between ps, widest region $widest_region at $widest ps"
}
foreach fault $faults {
  puts $output "fault $fault"
  puts "clock_regions: FAIL $fault"
}
close $output
puts "clock_regions: $corner written to $result"
