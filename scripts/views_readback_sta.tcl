# Timing views read back by OpenSTA

set design $::env(VIEWS_DESIGN)
set views $::env(VIEWS_OUTPUT)
set ports_file $::env(VIEWS_PORTS)
set faults 0

proc check {passed text} {
  global faults
  if {!$passed} {
    incr faults
  }
  puts "readback: [expr {$passed ? "PASS" : "FAIL"}] $text"
}

# Run a command and return what it reports
# OpenSTA's with_output_to_variable runs its body in a procedure and drops its errors.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

proc absent {items from} {
  set result {}
  foreach item $items {
    if {$item ni $from} {
      lappend result $item
    }
  }
  return $result
}

proc first {items} {
  return [join [lrange $items 0 4] ", "][expr {[llength $items] > 5 ? " ..." : ""}]
}

# Read the database's ports, as the LEF read-back wrote them
set ports {}
set supplies {}
set input [open $ports_file]
foreach line [split [read $input] \n] {
  if {[llength $line] == 6} {
    lassign $line name kind direction
    dict set ports $name $direction
    if {$kind in {power ground}} {
      lappend supplies $name
    }
  }
}
close $input
if {![dict size $ports]} {
  check 0 "no ports in $ports_file"
  puts "readback: done"
  exit 0
}

if {$::env(VIEWS_CHECK) eq "liberty"} {
  set library $::env(VIEWS_LIBERTY)

  # Read the model alone
  set warnings [capture { read_liberty $library }]
  set warnings [lsearch -all -inline [split $warnings \n] *Warning*]
  check [expr {![llength $warnings]}] "read_liberty [file tail $library] with [llength $warnings] warnings[expr {[llength $warnings] ? ": [first $warnings]" : ""}]"
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    check 0 "[llength $cells] cells named $design"
    puts "readback: done"
    exit 0
  }

  # Compare the pins with the ports
  set found {}
  set wrong {}
  foreach pin [get_lib_pins -of_objects $cells] {
    if {[$pin is_bus] || [$pin is_bundle]} {
      continue
    }
    set name [get_name $pin]
    lappend found $name
    set direction [get_property $pin direction]
    if {[dict exists $ports $name] && [dict get $ports $name] ne "inout" && [dict get $ports $name] ne $direction} {
      lappend wrong "$name is $direction"
    }
  }
  set missing [absent [dict keys $ports] $found]
  set extra [absent $found [dict keys $ports]]
  check [expr {![llength $missing] && ![llength $extra] && ![llength $wrong]}] \
    "[llength $found] pins for [dict size $ports] ports[expr {[llength $missing] ? ", missing [first $missing]" : ""}][expr {[llength $extra] ? ", extra [first $extra]" : ""}][expr {[llength $wrong] ? ", [first $wrong]" : ""}]"

  # Count the arcs through an instance of the model
  set wrapper $views/work/views_wrapper.v
  set file [open $wrapper w]
  puts $file "module views_wrapper ();\n  $design u_block ();\nendmodule"
  close $file
  read_verilog $wrapper
  link_design views_wrapper
  set roles {}
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells u_block]] {
    foreach edge [get_timing_edges -from $pin] {
      set role [$edge role]
      dict incr roles $role
      set to [get_property $edge to_pin]
      if {$role eq "Reg Clk to Q"} {
        lappend outputs [list [get_full_name $to] [get_full_name $pin] [get_property $edge delay_max_rise]]
      } elseif {$role eq "setup"} {
        lappend inputs [list [get_full_name $to] [get_full_name $pin]]
      }
    }
  }
  set counts [join [lmap {role count} $roles { string cat "$count $role" }] ", "]
  check [expr {[llength $outputs] && [llength $inputs]}] "arcs: $counts"

  # Report a few arcs, the first of each clock ahead of the rest
  set chosen {}
  set clocks {}
  foreach arc [lsort -index 0 $outputs] {
    if {[lindex $arc 1] ni $clocks} {
      lappend clocks [lindex $arc 1]
      lappend chosen $arc
    }
  }
  foreach arc [lsort -index 0 $outputs] {
    if {$arc ni $chosen} {
      lappend chosen $arc
    }
  }
  foreach arc [lrange $chosen 0 2] {
    lassign $arc to from delay
    report_edges -from $from -to $to
    puts "readback: arc [string map {u_block/ {}} $from] to [string map {u_block/ {}} $to] clock to output [format %.2f $delay]"
  }
  puts "readback: done"
  exit 0
}

# Read the netlist and the parasitics
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set spef $views/${design}_$corner.spef
set sdc $views/${design}_${mode}_$corner.sdc
source $::env(VIEWS_SCRIPTS)/views_corner.tcl
read_verilog $views/$design.v
link_design $design
set missing {}
foreach name [absent [dict keys $ports] $supplies] {
  if {![llength [get_ports -quiet $name]]} {
    lappend missing $name
  }
}
set warnings [capture { read_spef $spef }]
set warnings [lsearch -all -inline [split $warnings \n] *Warning*]

# Sort the unannotated drivers
# A driver whose net has no load has no wire, so the extractor leaves it out of the SPEF. A
# partially annotated driver is listed with its unannotated loads below it, indented once more.
set annotation [capture { report_parasitic_annotation -report_unannotated }]
puts $annotation
set section ""
set unloaded {}
set unannotated {}
set partial {}
set unparsed {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
    continue
  } elseif {$section eq "full" && [regexp {^ (\S+)$} $line -> name]} {
    # An input port's net carries the port's name in the netlist.
    if {[llength [get_ports -quiet $name]] == 1} {
      set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]] == 1} {
      set net [[get_pins $name] net]
    } else {
      set net unknown
    }
    if {$net in {"" NULL} || ($net ne "unknown"
        && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1)} {
      lappend unloaded $name
    } else {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}
if {$::env(VIEWS_SPEF_CHECK)} {
  check [expr {![llength $missing]}] "netlist $design.v has every signal port of the database[expr {[llength $missing] ? ", missing [first $missing]" : ""}]"
  check [expr {![llength $warnings]}] "read_spef [file tail $spef] with [llength $warnings] warnings[expr {[llength $warnings] ? ": [first $warnings]" : ""}]"
  check [expr {![llength $unannotated] && ![llength $partial] && ![llength $unparsed] && $section eq "partial"}] \
    "[llength [get_nets *]] nets, [llength $unannotated] unannotated drivers[expr {[llength $unannotated] ? " ([first $unannotated])" : ""}], [llength $partial] partially annotated[expr {[llength $partial] ? " ([first $partial])" : ""}], [llength $unloaded] without a load[expr {[llength $unloaded] ? " ([first $unloaded])" : ""}][expr {[llength $unparsed] ? ", unparsed: [first $unparsed]" : ""}]"
}

# Read the constraints
set warnings [capture { read_sdc $sdc }]
set warnings [lsearch -all -inline [split $warnings \n] *Warning*]
check [expr {![llength $warnings]}] "read_sdc [file tail $sdc] with [llength $warnings] warnings[expr {[llength $warnings] ? ": [first $warnings]" : ""}]"

# Compare the setup checks with the project's constraints
proc headings {text} {
  set found {}
  foreach line [split $text \n] {
    if {[string match Warning:* $line]} {
      lappend found $line
    } elseif {[string trim $line] ne "" && ![string match { *} $line]} {
      lappend found "unparsed: $line"
    }
  }
  return $found
}
set setup_report [capture { check_setup -verbose }]
puts $setup_report
set reference $views/work/${design}_${mode}_$corner.check
if {[file exists $reference]} {
  set input [open $reference]
  set expected [headings [read $input]]
  close $input
} else {
  set expected [list "unparsed: $reference is missing"]
}
set found [headings $setup_report]
set new [absent $found $expected]
set unconstrained [lsearch -all -inline $found {*unconstrained endpoint*}]
check [expr {![llength $new] && ![llength $unconstrained] && ![llength [lsearch -all -inline $expected unparsed:*]]}] \
  "check_setup -verbose: [expr {[llength $found] ? [join $found { }] : "no warning"}][expr {[llength $new] ? ", not found with the project's constraints" : ""}]"

# Compare the port slack with the project's constraints
proc worst_slack {side args} {
  set slack ""
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return [expr {$slack eq "" ? "none" : [format %.2f $slack]}]
}
set reference $views/work/${design}_${mode}_$corner.ports
set differences {}
set compared 0
if {[file exists $reference]} {
  set input [open $reference]
  foreach line [split [read $input] \n] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line kind side expected
    set option [expr {$kind eq "inputs" ? "-from" : "-to"}]
    set objects [expr {$kind eq "inputs" ? [all_inputs -no_clocks] : [all_outputs]}]
    set slack [worst_slack $side $option $objects]
    incr compared
    if {$slack ne $expected && ($slack eq "none" || $expected eq "none" || abs($slack - $expected) > 0.5)} {
      lappend differences "$kind $side $slack, $expected with the project's constraints"
    }
    puts "readback: port slack $kind $side $slack ps, $expected ps with the project's constraints"
  }
  close $input
}
check [expr {$compared == 4 && ![llength $differences]}] \
  "worst port slack within 0.5 ps of the project's constraints in $compared of 4 groups[expr {[llength $differences] ? ": [join $differences {; }]" : ""}]"
puts "readback: done"
