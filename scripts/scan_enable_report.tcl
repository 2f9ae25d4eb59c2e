# Scan enable tree report, one corner

set database [expr {[info exists ::env(SCAN_ENABLE_DATABASE)] ? $::env(SCAN_ENABLE_DATABASE) : "build/flow/results/asap7/rmp/base/3_place.odb"}]
set spef [expr {[info exists ::env(SCAN_ENABLE_SPEF)] ? $::env(SCAN_ENABLE_SPEF) : "none"}]
set sdc [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC) : "constraints/rmp_shift.sdc"}]
set corner [expr {[info exists ::env(SCAN_ENABLE_CORNER)] ? $::env(SCAN_ENABLE_CORNER) : "ss"}]
set clock_name [expr {[info exists ::env(SCAN_ENABLE_CLOCK)] ? $::env(SCAN_ENABLE_CLOCK) : "clk"}]
set result [expr {[info exists ::env(SCAN_ENABLE_RESULT)] ? $::env(SCAN_ENABLE_RESULT) : "build/scan_enable/report_$corner.txt"}]
file mkdir [file dirname $result]
set output [open $result w]
set faults {}

proc line {text} {
  global output
  puts $output $text
  puts "scan_enable_report: $text"
}

# Close the report with its verdict
proc finish {} {
  global output faults result
  if {[llength $faults]} {
    foreach fault $faults {
      line "fault: $fault"
    }
    line "FAIL, [llength $faults] faults"
  } else {
    line "PASS"
  }
  close $output
  puts "scan_enable_report: written to $result"
  exit [expr {[llength $faults] ? 1 : 0}]
}

# Require the inputs
foreach file [concat $database $sdc [expr {$spef eq "none" ? {} : $spef}]] {
  if {![file exists $file]} {
    lappend faults "$file is missing"
  }
}
if {[llength $faults]} {
  finish
}

# Read the corner
source [file join [file dirname [info script]] clock_session.tcl]
read_corner_libraries $corner scan_enable_report
line "corner $corner, database $database"
read_db $database
set block [ord::get_db_block]

# Load the parasitics before the SDC, whose port budgets follow the clocks
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  line "parasitics: placement estimate"
} else {
  read_spef $spef
  line "parasitics: $spef"
}

# Propagate the clocks once a tree drives them
# Before the clock tree the clk pin drives every flop and gate, after it only the trunk's root.
set clock_port [$block findBTerm $clock_name]
set clock_loads [expr {$clock_port eq "NULL" ? 0 : [llength [[$clock_port getNet] getITerms]]}]
set ::clock_tree_built [expr {$clock_port ne "NULL" && $clock_loads < 100}]
if {[catch {read_sdc $sdc} message]} {
  lappend faults "cannot read $sdc: $message"
  finish
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
line "constraints: $sdc, clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# Trace the tree from the port through buffers and inverters
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  lappend faults "the design has no scan_en net"
  finish
}
set tree_nets {}
set buffers 0
set depth 0
set sinks {}
set sink_kinds [dict create]
set widest_fanout 0
set frontier [list [list [$port getNet] 0]]
while {[llength $frontier]} {
  set next {}
  foreach entry $frontier {
    lassign $entry net level
    lappend tree_nets $net
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output_iterm ""
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output_iterm $pin
          }
        }
      }
      if {$output_iterm ne "" && [$output_iterm getNet] ne "NULL"} {
        incr buffers
        set depth [expr {max($depth, $level + 1)}]
        lappend next [list [$output_iterm getNet] [expr {$level + 1}]]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        dict incr sink_kinds "[regsub {_ASAP7_75t_.*$} $master {}]/[[$iterm getMTerm] getName]"
      }
    }
    set widest_fanout [expr {max($widest_fanout, $fanout)}]
  }
  set frontier $next
}
line "tree: depth $depth, $buffers buffers, [llength $tree_nets] nets, largest fanout $widest_fanout"
line "sinks: [llength $sinks] ([join [lmap {kind count} $sink_kinds { string cat "$count $kind" }] {, }])"
if {![llength $sinks]} {
  lappend faults "scan_en reaches no sink"
  finish
}

# Time the net
# Both sign-off modes hold scan_en by case analysis, so the case is lifted here to time it.
unset_case_analysis [get_ports scan_en]

# Check slew, capacitance and fanout on every net of the tree
# Each net's check is read back from the timer's own report, and a line that is not understood
# fails the report.
set worst [dict create]
foreach net $tree_nets {
  sta::redirect_string_begin
  report_check_types -net [get_nets [$net getName]] -max_slew -max_capacitance -max_fanout -verbose
  set text [sta::redirect_string_end]
  set check ""
  set pin ""
  foreach text_line [split $text "\n"] {
    set text_line [string trim $text_line]
    if {$text_line eq "" || [regexp {^-+$} $text_line]} {
      continue
    } elseif {[regexp {^max (slew|capacitance|fanout)$} $text_line -> check]} {
      continue
    } elseif {[regexp {^Pin (\S+)( [v^])?$} $text_line -> pin]} {
      continue
    } elseif {[regexp {^max (slew|capacitance|fanout)\s+(-?[0-9.]+)$} $text_line -> kind limit]} {
      continue
    } elseif {[regexp {^(slew|capacitance|fanout)\s+(-?[0-9.]+)$} $text_line -> kind value]} {
      continue
    } elseif {[regexp {^Slack\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $text_line -> slack state]} {
      if {$check eq "" || $pin eq ""} {
        lappend faults "check of net [$net getName] read without its pin"
        continue
      }
      if {![dict exists $worst $check] || $slack < [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $slack $value $limit $pin]
      }
      if {$state eq "VIOLATED"} {
        lappend faults [format "max %s %s at %s over its limit %s" $check $value $pin $limit]
      }
    } else {
      lappend faults "unparsed line in the check of net [$net getName]: $text_line"
    }
  }
}
foreach check {slew capacitance fanout} unit {ps fF {}} {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] slack value limit pin
    line [format "worst %s %s %s at %s, limit %s, slack %s" $check $value $unit $pin $limit $slack]
  } elseif {$check eq "fanout"} {
    line "fanout: no limit in the Liberty or the SDC, largest fanout $widest_fanout"
  } else {
    lappend faults "no $check check found on the tree"
  }
}

# Count the input delay from the SDC, or from 0 ps on the clock where it sets none
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} {
  lappend faults "no clock $clock_name in $sdc"
  finish
}
set probe [get_pins [lindex $sinks 0]]
if {[get_property $probe slack_max] eq "INF"} {
  set_input_delay 0 -clock $clock [get_ports scan_en]
  line "input delay: none in the SDC, 0 ps after $clock_name counted"
} else {
  line "input delay: as the SDC sets it"
}
set handle [open $sdc]
set driving [lsearch -all -inline -regexp [split [read $handle] "\n"] {^\s*set_driving_cell}]
close $handle
line "driving cell: [expr {[llength $driving] ? [string trim [join $driving {; }]] : "none in the SDC"}]"
set first_load [lindex [get_pins -of_objects [get_nets [[$port getNet] getName]] -filter "direction==input"] 0]
line [format "arrival at %s: %.1f ps" [get_full_name $first_load] \
  [expr {max([get_property $first_load arrival_max_rise], [get_property $first_load arrival_max_fall])}]]

# Find the latest arrival at the sinks
set latest -1e30
set latest_pin ""
set untimed 0
foreach name $sinks {
  set pin [get_pins $name]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall] || abs($rise) > 1e12 || abs($fall) > 1e12} {
    incr untimed
    continue
  }
  set arrival [expr {max($rise, $fall)}]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
}
if {$untimed} {
  lappend faults "$untimed sinks have no arrival"
}
if {$latest_pin eq ""} {
  lappend faults "no sink has an arrival"
  finish
}
set period [get_property $clock period]
line [format "latest arrival %.1f ps at %s, shift period %.1f ps (%s), %.1f%% of it" \
  $latest $latest_pin $period $clock_name [expr {100.0 * $latest / $period}]]

# Take the setup check at that sink from the scan_en path alone
# The pclk flops are not judged by their slack, because an input delay on clk brings in the
# APB crossing's 888.888 ps bound, which does not apply to scan_en.
set paths [find_timing_paths -from [get_ports scan_en] -to [get_pins $latest_pin] -path_delay max]
if {![llength $paths]} {
  lappend faults "no timed path from scan_en to $latest_pin"
  finish
}
set slack [get_property [lindex $paths 0] slack]
set capture [get_property [get_property [lindex $paths 0] endpoint_clock] name]
line [format "setup slack at that sink %.1f ps, captured by %s, setup time and uncertainty counted" $slack $capture]
if {$corner eq "ss"} {
  if {$latest >= $period} {
    lappend faults [format "latest arrival %.1f ps does not leave the shift period of %.1f ps" $latest $period]
  }
  if {$slack < 0} {
    lappend faults [format "setup slack %.1f ps at %s" $slack $latest_pin]
  }
}
finish
