# Port-register clock latency, one corner

set database $::env(LATENCY_DATABASE)
set spef $::env(LATENCY_SPEF)
set corner $::env(LATENCY_CORNER)
set result $::env(LATENCY_RESULT)
set groups $::env(LATENCY_GROUPS)
set sdc [expr {[info exists ::env(LATENCY_SDC)] ? $::env(LATENCY_SDC) : "constraints/rmp_func.sdc"}]
foreach file [list $database $spef $sdc] {
  if {![file exists $file]} {
    puts "port_latency: FAIL $file is missing"
    exit 1
  }
}

# Read the corner's libraries
source [file dirname [info script]]/clock_session.tcl
read_corner_libraries $corner port_latency
puts "port_latency: $corner corner, reading $database"
read_db $database

# Load the parasitics before the SDC, whose port budgets follow the propagated clocks
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "port_latency: SPEF [file tail $spef], $sdc, propagated clocks"

# Check the annotation of the clock nets
# A SPEF of another database leaves nets without parasitics, which would be timed as ideal wires.
lassign [bare_clock_nets] clock_nets bare
puts "port_latency: $clock_nets clock nets, [llength $bare] without parasitics"

# Sort the ports into the groups
# Each port goes to the first group whose pattern matches it.
set ports_of [dict create]
foreach {label patterns} $groups {
  dict set ports_of $label {}
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set placed 0
  foreach {label patterns} $groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend ports_of $label $port
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
}

# Find the registers on each group's port paths
# Inputs lead forward to the data pins of their first registers, outputs back to the clock pins of
# their last. The banks are macros and are left out.
set registers [register_names]
puts "port_latency: [dict size $registers] registers"

proc register_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    set inst [$pin instance]
    if {$inst eq "NULL" || ![dict exists $::registers [get_full_name $inst]]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin ne ""} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return [dict values $found]
}

set faults {}
if {[llength $bare]} {
  lappend faults "[llength $bare] clock nets have no parasitics, first [lindex $bare 0]"
}
set output [open $result w]
puts $output "parasitics $corner [file tail $spef]"
set every [dict create]
foreach {label patterns} $groups {
  set ports [dict get $ports_of $label]
  if {![llength $ports]} {
    lappend faults "group $label matches no port"
    continue
  }
  set inputs [get_ports -quiet [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]]
  set outputs [get_ports -quiet [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]]
  set pins {}
  if {[llength $inputs]} {
    lappend pins {*}[register_clock_pins [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs]} {
    lappend pins {*}[register_clock_pins [get_fanin -to $outputs -startpoints_only -flat]]
  }

  # Split the registers by clock
  set by_clock [dict create]
  foreach pin [lsort -unique $pins] {
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
    dict set by_clock $clock [get_full_name $pin] $pin
  }
  if {![dict size $by_clock]} {
    lappend faults "group $label reaches no register"
  }
  foreach clock [lsort [dict keys $by_clock]] {
    set members [dict get $by_clock $clock]
    set figures [arrival_figures [dict values $members]]
    lassign $figures count timed
    if {$clock eq "none"} {
      lappend faults "$count registers of group $label have no clock"
    } elseif {$timed < $count} {
      lappend faults "[expr {$count - $timed}] registers of group $label have no clock arrival"
    }
    puts $output "group $corner $label $clock [llength $ports] $figures"
    puts "port_latency: $label on $clock, [llength $ports] ports: registers, timed, min, mean, max, spread, offset (ps): $figures"
    dict for {name pin} $members {
      dict set every $clock $name $pin
    }
  }
}

# Take every port register of a clock together
dict for {clock members} $every {
  set figures [arrival_figures [dict values $members]]
  puts $output "group $corner all $clock - $figures"
  puts "port_latency: all groups on $clock: registers, timed, min, mean, max, spread, offset (ps): $figures"
}
foreach fault $faults {
  puts $output "fault $fault"
  puts "port_latency: FAIL $fault"
}
close $output
puts "port_latency: $corner written to $result"
