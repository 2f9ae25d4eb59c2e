# Routed-database ECO

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_route.tcl]

proc eco_read_spef {spef} {
  if {[env_var_exists_and_non_empty CORNERS]} {
    foreach corner $::env(CORNERS) {
      log_cmd read_spef -corner $corner $spef
    }
  } else {
    log_cmd read_spef $spef
  }
}

proc eco_slack {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "eco: %-24s worst setup %9.2f  worst hold %9.2f  setup TNS %10.2f" \
    $label $setup $hold [total_negative_slack -max]]
  return [list $setup $hold]
}

# Check the inputs
set input $::env(ECO_INPUT)
set sdc [file rootname $input].sdc
if {[env_var_exists_and_non_empty ECO_SDC]} {
  set sdc $::env(ECO_SDC)
}
set edits $::env(ECO_EDITS)
set results $::env(RESULTS_DIR)
set spef $results/6_0_eco_before.spef
foreach file [list $input $sdc $edits $spef $::env(RCX_RULES)] {
  if {![file readable $file]} {
    error "eco: cannot read $file"
  }
}
if {[env_var_equals USE_FILL 1]} {
  error "eco: density fill (USE_FILL) is not taken out and put back by this stage"
}
puts "eco: $input with $sdc, edits from $edits, [thread_count] threads"

# Read the routed design
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $input
log_cmd read_sdc $sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the input's extraction
# The SPEF comes from its own session (eco_extract.tcl), and no estimate is made here: mixed
# with read_spef, estimate_parasitics left repair_timing with EST-0104.
eco_read_spef $spef

# Count port budgets as sign-off does
# The SDC counts each port budget from one register, chosen nearest the mean clock arrival over
# both corners of the flow's session. Sign-off loads one corner at a time and takes the register
# nearest that corner's mean. Where the two differ, this session reads a port's slack too
# optimistically on one side (route-3: input hold 14 ps at the fast corner), so each budget is
# tightened by the worst offset of its register from the mean.
source /opt/signoff/sdc.tcl

proc eco_reference_offsets {pin_name clock} {
  set means [dict create]
  foreach corner $::env(CORNERS) {
    dict set means $corner [mean_clock_arrival $clock $corner]
  }
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $arrivals $clock]} {
    error "eco: no arrival of $clock at $pin_name"
  }
  set late 0.0
  set early 0.0
  dict for {corner seconds} [dict get $arrivals $clock] {
    set offset [expr {[sta::time_sta_ui $seconds] - [dict get $means $corner]}]
    set late [expr {max($late, $offset)}]
    set early [expr {max($early, -$offset)}]
  }
  return [list $late $early]
}

proc eco_match_port_budgets {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (?:-(min|max) )?-add_delay -reference_pin \[get_pins \{(\S+)\}\] \[get_ports \{(\S+)\}\]$}
  set offsets [dict create]
  set count 0
  foreach line [split $text "\n"] {
    if {![string match {*-reference_pin*} $line]} {
      continue
    }
    if {![regexp $pattern $line -> direction delay clock side reference port]} {
      error "eco: cannot read the port budget '$line'"
    }
    if {![dict exists $offsets $reference]} {
      lassign [eco_reference_offsets $reference $clock] late early
      dict set offsets $reference [list $late $early]
      puts [format "eco: budget register %s is %.1f ps late, %.1f ps early of the mean" \
        $reference $late $early]
    }
    lassign [dict get $offsets $reference] late early
    set sides [expr {$side eq "" ? {min max} : $side}]
    foreach side $sides {
      switch $direction,$side {
        input,min { set tightened [expr {$delay - $late}] }
        input,max { set tightened [expr {$delay + $early}] }
        output,min { set tightened [expr {$delay - $early}] }
        output,max { set tightened [expr {$delay + $late}] }
      }
      set_${direction}_delay $tightened -clock [get_clocks $clock] -$side -add_delay \
        -reference_pin [get_pins $reference] [get_ports $port]
    }
    incr count
  }
  if {$count == 0} {
    error "eco: no port budget with a reference register found in $sdc"
  }
  puts "eco: $count port budgets tightened to sign-off's"
}

eco_match_port_budgets $sdc
lassign [eco_slack "before the ECO"] setup_before hold_before

# Open the incremental route
set snapshot [eco_snapshot]
remove_fillers
log_cmd global_route -start_incremental

# Apply the edits
puts "eco: sourcing $edits"
source $edits

# Place and reroute
set status [catch {
  eco_place $snapshot
  eco_reroute [eco_changed_nets $snapshot]
} message]
if {$status} {
  write_db $results/6_0_eco-failed.odb
  error $message
}

# Write the database
# It is written ahead of the extraction below, which rewrites the wires in the database.
log_cmd write_db $results/6_1_fill.odb
file copy -force $sdc $results/6_1_fill.sdc

# Time the result on a new extraction
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/6_0_eco_after.spef
eco_read_spef $results/6_0_eco_after.spef
lassign [eco_slack "after the ECO"] setup_after hold_after

# Compare with the input
set tolerance 0
if {[env_var_exists_and_non_empty ECO_SLACK_TOLERANCE]} {
  set tolerance $::env(ECO_SLACK_TOLERANCE)
}
puts [format "eco: setup %.2f to %.2f, hold %.2f to %.2f, tolerance %s" \
  $setup_before $setup_after $hold_before $hold_after $tolerance]
set worse {}
if {$setup_after < $setup_before - $tolerance} {
  lappend worse "setup got worse"
}
if {$hold_after < $hold_before - $tolerance} {
  lappend worse "hold got worse"
}

# Hold the result above a floor, at every corner of the session
if {[env_var_exists_and_non_empty ECO_SLACK_FLOOR]} {
  set floor $::env(ECO_SLACK_FLOOR)
  puts [format "eco: floor %s, setup %.2f, hold %.2f" $floor $setup_after $hold_after]
  if {$setup_after < $floor} {
    lappend worse "setup below the floor"
  }
  if {$hold_after < $floor} {
    lappend worse "hold below the floor"
  }
}
if {[llength $worse] > 0} {
  file rename -force $results/6_1_fill.odb $results/6_0_eco-failed.odb
  error "eco: [join $worse { and }], database kept as 6_0_eco-failed.odb"
}
puts "eco: wrote $results/6_1_fill.odb"
