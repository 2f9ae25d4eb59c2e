# Corner sessions for the clock reports

# Read a corner's libraries
# Take the releases that the platform configuration lists, because SIMPLE RVT FF also comes in a later one.
proc read_corner_libraries {corner tag} {
  set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {ss SS tt TT ff FF} $corner]
  set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} $releases {
      set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_${release}.lib*]
      if {[llength $found] != 1} {
        puts "$tag: FAIL [llength $found] libraries for $group $flavour $process"
        exit 1
      }
      read_liberty [lindex $found 0]
    }
  }
  read_liberty $library_dir/fakeregfile_64x64.lib
}

# List the clock nets that the SPEF left without parasitics
# The timer names each unannotated net by its driver, so the clock nets are looked up by theirs.
proc bare_clock_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set drivers [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" [$net getName]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        dict set drivers [$bterm getName] [$net getName]
      }
    }
  }
  set bare {}
  foreach line [split $annotation "\n"] {
    set driver [string trim $line]
    if {[dict exists $drivers $driver]} {
      lappend bare [dict get $drivers $driver]
    }
  }
  return [list [dict size $drivers] $bare]
}

# List the registers, banks left out
proc register_names {} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    if {[get_property $cell ref_name] ne "fakeregfile_64x64"} {
      dict set registers [get_full_name $cell] 1
    }
  }
  return $registers
}

# Measure the latest rising arrival at a list of pins
proc arrival_figures {pins} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return [list [llength $pins] 0 - - - - -]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $pins] [llength $times] [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
    [format %.1f [expr {$high - $low}]] [format %.1f [expr {max($high - $mean, $mean - $low)}]]]
}
