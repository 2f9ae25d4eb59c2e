# Stand-alone SDC of one mode at one corner

set design $::env(VIEWS_DESIGN)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_OUTPUT)
set database $::env(VIEWS_DATABASE)
set sdc $::env(VIEWS_SDC)
set spef $output/${design}_$corner.spef
set result $output/${design}_${mode}_$corner.sdc
foreach file [list $database $sdc $spef] {
  if {![file exists $file]} {
    puts "views: FAIL $file is missing"
    exit 1
  }
}
file delete $result

source [file dirname [info script]]/views_corner.tcl
read_db $database
read_spef $spef

# Read the project's constraints on the built tree
# The port budgets then count from a register's clock pin (-reference_pin), chosen at the mean arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "views: $mode constraints read at $corner"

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

# Record the port slack and the setup checks as the project's constraints give them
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
set ports [open $output/work/${design}_${mode}_$corner.ports w]
foreach side {max min} {
  puts $ports "inputs $side [worst_slack $side -from [all_inputs -no_clocks]]"
  puts $ports "outputs $side [worst_slack $side -to [all_outputs]]"
}
close $ports
set setup_report [capture { check_setup -verbose }]
set checks [open $output/work/${design}_${mode}_$corner.check w]
puts -nonewline $checks $setup_report
close $checks

# Measure the clock insertion at the registers
# Macros are left out, as the project's port budgets leave them out.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set insertion {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_name [get_cells -of_objects $pin]] in $macros} {
      continue
    }
    set low [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {[string is double -strict $low] && [string is double -strict $high] && abs($high) < 1e6} {
      lappend early $low
      lappend late $high
    }
  }
  if {[llength $early]} {
    set count [llength $early]
    lappend insertion [format "#   %-8s %6d registers, early %.1f to %.1f, late %.1f to %.1f, mean %.1f" $name $count \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * $count)}]]
  }
}

# Write the constraints as read
set written $output/work/${design}_${mode}_$corner.written.sdc
write_sdc -no_timestamp -digits 4 $written
set input [open $written]
set text [string map [list "\\\n" " "] [read $input]]
close $input

# Replace each reference pin by its clock arrival
# An input delay counts from the pin's late arrival for -max and its early arrival for -min, as
# OpenSTA times it, and an output delay's required time moves the same way. A delay given for
# both sides is split in two.
set lines {}
set references {}
set replaced 0
foreach line [split $text \n] {
  if {[regexp {^#} $line] || [string trim $line] eq ""} {
    continue
  }
  set line [regsub -all { +} [string trim $line] " "]
  if {![regexp {^set_(input|output)_delay (\S+) (.*)$} $line -> direction value rest]} {
    if {[string first -reference_pin $line] >= 0} {
      puts "views: FAIL unexpected reference pin in: $line"
      exit 1
    }
    lappend lines $line
    continue
  }
  if {![regexp {^(.*)-reference_pin \[get_pins \{([^\}]+)\}\] ?(.*)$} $rest -> head name tail]} {
    lappend lines $line
    continue
  }
  set rest "$head$tail"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || ![string is double -strict $value] || [regexp -- {-clock_fall|-network_latency_included} $rest]} {
    puts "views: FAIL can't resolve the reference pin in: $line"
    exit 1
  }
  if {[regexp -- {-max\M} $rest]} {
    set sides max
  } elseif {[regexp -- {-min\M} $rest]} {
    set sides min
  } else {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "views: FAIL $name has no $side clock arrival"
      exit 1
    }
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    set words [expr {[llength $sides] == 2 ? "-$side $rest" : $rest}]
    lappend lines "set_${direction}_delay [format %.4f $delay] $words"
    dict set references $name $side [format %.1f $arrival]
  }
  incr replaced
}

# Write the stand-alone SDC
set file [open $result w]
puts $file "# $design, $mode mode, $corner corner"
puts $file "# Generated by flow/views_sdc.tcl from $sdc on $database with [file tail $spef]."
puts $file "# Times are in ps and loads in fF. Clocks are propagated."
if {[dict size $references]} {
  puts $file "# Port delays count from the clock edge at the clock port and hold this corner's clock arrival"
  puts $file "# at the register below, so time each corner with its own file."
  dict for {name sides} $references {
    set words {}
    dict for {side arrival} $sides {
      lappend words [dict get {min early max late} $side] $arrival
    }
    puts $file "#   $name, [join $words]"
  }
}
puts $file "#"
puts $file "# Clock insertion at $corner (ps), from the clock port to the registers' clock pins, with the"
puts $file "# driving cell that these constraints set on the clock port:"
foreach row $insertion {
  puts $file $row
}
puts $file ""
puts $file [join $lines \n]
close $file
puts "views: wrote $result, $replaced delays resolved from [dict size $references] reference pins"
