# Clock tree report, one corner

set database $::env(CLOCK_DATABASE)
set spef $::env(CLOCK_SPEF)
set corner $::env(CLOCK_CORNER)
set result $::env(CLOCK_RESULT)
set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/rmp_func.sdc"}]
foreach file [concat $database $sdc [expr {$spef eq "none" ? {} : $spef}]] {
  if {![file exists $file]} {
    puts "clock_report: $file is missing"
    exit 1
  }
}

# Read the corner's libraries
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {ss SS tt TT ff FF} $corner]
# Take the releases that the platform configuration lists, because SIMPLE RVT FF also comes in a later one.
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavour {LVT RVT SLVT} {
  foreach {group release} $releases {
    set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      puts "clock_report: [llength $found] libraries for $group $flavour $process"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $library_dir/fakeregfile_64x64.lib
puts "clock_report: $corner corner, reading $database"
read_db $database

# Load the parasitics before the SDC, whose port budgets follow the propagated clocks
if {$spef eq "none"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layers {M4 M5}
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "clock_report: $parasitics, propagated clocks"

# Trace a clock pin back to its port
# The result is the port and the number of buffers and inverters on the way, through clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set buffers 0
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $buffers]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    incr buffers
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $buffers]
}

# Sort the sinks by clock
set block [ord::get_db_block]
set register_pins [dict create]
set bank_pins [dict create]
set faults {}
set direct 0
set unbuffered 0
set untraced 0
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach name {wclk rclk} {
      set pin [get_pins [$inst getName]/$name]
      set clocks [get_property $pin clocks]
      dict lappend bank_pins [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}] $pin
    }
    continue
  }
  if {![string match {*DFF*} [$master getName]] && ![string match {SDF*} [$master getName]]} {
    continue
  }
  incr registers
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} {
    lappend faults "[$inst getName] has an open clock pin"
    continue
  }
  lassign [clock_source $iterm] port buffers
  if {[llength [[$iterm getNet] getBTerms]]} {
    incr direct
  } elseif {$buffers == 0} {
    incr unbuffered
  }
  if {$port ni {clk pclk}} {
    incr untraced
  }
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  dict lappend register_pins [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}] $pin
}
foreach {kind pins} [list registers $register_pins "bank pins" $bank_pins] {
  if {[dict exists $pins none]} {
    set missing [dict get $pins none]
    lappend faults "[llength $missing] $kind with no clock arrival, first [get_full_name [lindex $missing 0]]"
  }
}
puts "clock_report: $registers registers, $direct clocked straight from a port, $unbuffered through no buffer"
if {$untraced} {
  lappend faults "$untraced registers not traced back to clk or pclk"
}
if {$direct || $unbuffered} {
  lappend faults "clock tree not built: $direct registers clocked straight from a port, $unbuffered through no buffer"
}

# Measure the arrivals
proc spread {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return [list [llength $pins] 0 - - - -]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $pins] [llength $times] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f [expr {$high - $low}]]]
}

set output [open $result w]
puts $output "parasitics $parasitics"
foreach clock {clk pclk} {
  set registers [expr {[dict exists $register_pins $clock] ? [dict get $register_pins $clock] : {}}]
  set banks [expr {[dict exists $bank_pins $clock] ? [dict get $bank_pins $clock] : {}}]
  if {![llength $registers]} {
    lappend faults "$clock reaches no register"
  }
  foreach {kind pins} [list registers $registers banks $banks] {
    set figures [spread $pins]
    lassign $figures sinks timed
    if {$timed < $sinks} {
      lappend faults "[expr {$sinks - $timed}] $clock $kind clock pins have no arrival"
    }
    puts $output "sinks $corner $clock $kind $figures"
    puts "clock_report: $clock $kind: sinks, timed, min, mean, max, skew (ps): $figures"
  }
}
foreach fault $faults {
  puts $output "fault $fault"
  puts "clock_report: FAIL $fault"
}
close $output
puts "clock_report: $corner written to $result"
