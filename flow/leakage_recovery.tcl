# Leakage recovery by Vt swaps

source $::env(SCRIPTS_DIR)/util.tcl

proc leakage_setting {name default} {
  if {[env_var_exists_and_non_empty $name]} {
    return $::env($name)
  }
  return $default
}

# Read the settings
set results $::env(RESULTS_DIR)
set corner [leakage_setting LEAKAGE_CORNER SS]
set sdc [leakage_setting LEAKAGE_SDC $::env(SDC_FILE)]
set mode [regsub {^rmp_} [file rootname [file tail $sdc]] {}]
set input [leakage_setting LEAKAGE_INPUT $results/6_1_fill.odb]
set spef [leakage_setting LEAKAGE_SPEF $results/6_0_eco_after.spef]
set swap_list [leakage_setting LEAKAGE_SWAPS $results/6_0_leakage_swaps.tsv]
set output [leakage_setting LEAKAGE_OUTPUT ""]
set activity [leakage_setting LEAKAGE_ACTIVITY ""]
set choose [expr {[leakage_setting LEAKAGE_CHOOSE 0] == 1}]
set undo_rounds [leakage_setting LEAKAGE_UNDO_ROUNDS 6]
set setup_margin [leakage_setting LEAKAGE_SETUP_MARGIN $::env(SETUP_SLACK_MARGIN)]
set hold_margin [leakage_setting LEAKAGE_HOLD_MARGIN $::env(HOLD_SLACK_MARGIN)]
set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set label "$mode $corner"

# Check the inputs
set needed [list $input $spef $sdc]
if {!$choose} {
  lappend needed $swap_list
}
if {$activity ne ""} {
  lappend needed $activity
}
foreach file $needed {
  if {![file readable $file]} {
    error "leakage: cannot read $file"
  }
}
set task "checking $swap_list"
if {$choose} {
  set task "choosing swaps"
}
puts "leakage: $label, $task, setup margin $setup_margin ps, hold margin $hold_margin ps,\
  [thread_count] threads"

# Read the routed design at one corner, as sign-off times it
# Only one corner is loaded. With several, the SDC's port budgets count from one register chosen
# over all of them, which sign-off does not do (ECO document, A round).
suppress_message STA 1212
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
log_cmd read_db $input
log_cmd read_spef $spef
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
log_cmd source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the extraction again
# Once the SDC has asked for a clock arrival, the timer keeps each net's reduced model, which the
# later set_load does not reach.
log_cmd read_spef $spef

# Read the workload's activity
# Sign-off's annotation file keeps its table in the ::so namespace.
if {$activity ne ""} {
  namespace eval ::so {}
  source $activity
}

# Standard cells and SLVT cells, counted as the placed-design check counts them
proc leakage_vt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

proc leakage_figures {when} {
  global label activity
  set figures [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew [sta::max_slew_check_slack] \
    slew_count [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_check_slack] \
    capacitance_count [sta::max_capacitance_violation_count]]
  lassign [leakage_vt_count] slvt cells
  dict set figures slvt $slvt
  dict set figures cells $cells
  puts [format "leakage: %s %s: worst setup %.2f ps, worst hold %.2f ps, slew slack %.1f ps (%d over),\
    capacitance slack %.2f fF (%d over)" $label $when [dict get $figures setup] \
    [dict get $figures hold] [dict get $figures slew] [dict get $figures slew_count] \
    [dict get $figures capacitance] [dict get $figures capacitance_count]]
  puts [format "leakage: %s %s: %d of %d standard cells on SLVT masters (_SL) = %.2f%%" \
    $label $when $slvt $cells [expr {100.0 * $slvt / $cells}]]
  if {[string match *TT $label]} {
    lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
    dict set figures leakage [expr {$leakage * 1e3}]
    puts [format "leakage: %s %s: power %.3f mW, of it leakage %.4f mW (activity %s)" $label $when \
      [expr {$total * 1e3}] [expr {$leakage * 1e3}] [expr {$activity eq "" ? "default" : $activity}]]
  }
  return $figures
}

set before [leakage_figures "before"]

# Find the flavours of a cell
# The kit's LVT, RVT and SLVT twins share footprint and pins, so a swap moves no wire. A twin of
# another size or without a timing view is never taken.
proc leakage_twin {master suffix} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$suffix]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  if {[get_lib_cells -quiet */[$twin getName]] eq ""} {
    return ""
  }
  return $twin
}

# Leave the clock tree, spares, keep cells and port cells alone
# A cell with any pin on a clock net is left too, so that the tree's loads keep their capacitance.
proc leakage_fixed_reason {inst cell} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *_keep* $name] || [string match *keep_cell* $name]} {
    return keep
  }
  if {[string match spare_* $name]} {
    return spare
  }
  if {[$inst isDoNotTouch]} {
    return dont_touch
  }
  if {[string match ICG* $master]} {
    return clock
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return clock
    }
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      return clock
    }
  }
  return ""
}

# Slacks at a cell's pins and at the drivers of its inputs
# Paths through the cell pass its pins. The drivers are watched too, because a new input
# capacitance moves the delay of every path through the driving cell.
proc leakage_watched_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    lappend pins $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      lappend pins $driver
    }
  }
  return [lsort -unique $pins]
}

proc leakage_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend slacks [expr {$setup eq "INF" ? 1e30 : $setup}] [expr {$hold eq "INF" ? 1e30 : $hold}]
  }
  return $slacks
}

# A pin may end below a margin only where it already was, and no lower
proc leakage_kept {before after} {
  global setup_margin hold_margin
  foreach {setup_before hold_before} $before {setup_after hold_after} $after {
    if {$setup_after < min($setup_before, $setup_margin) - 1e-3} {
      return 0
    }
    if {$hold_after < min($hold_before, $hold_margin) - 1e-3} {
      return 0
    }
  }
  return 1
}

proc leakage_worst_setup {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc leakage_electrical_clean {} {
  global before
  expr {[sta::max_slew_check_slack] >= min(0.0, [dict get $before slew])
    && [sta::max_capacitance_check_slack] >= min(0.0, [dict get $before capacitance])}
}

proc leakage_settle {batch} {
  global swaps
  while {[llength $batch] > 0 && ![leakage_electrical_clean]} {
    lassign [lindex $batch end] inst original
    $inst swapMaster $original
    dict unset swaps [$inst getName]
    set batch [lrange $batch 0 end-1]
    puts "leakage: [$inst getName] back to [$original getName] for slew or capacitance"
  }
}

proc leakage_write_swaps {} {
  global swaps swap_list
  set handle [open $swap_list w]
  puts $handle "# instance\tfrom\tto"
  dict for {name pair} $swaps {
    puts $handle [join [list $name {*}$pair] "\t"]
  }
  close $handle
  puts "leakage: [dict size $swaps] swaps written to $swap_list"
}

set block [ord::get_db_block]
set swaps [dict create]

if {$choose} {
  # Rank the SLVT cells by the worst setup slack through them
  set ranked {}
  set reasons [dict create]
  foreach cell [sta::network_leaf_instances] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {![string match *_SL [$master getName]] || [$master isBlock]
      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set reason [leakage_fixed_reason $inst $cell]
    if {$reason eq "" && [leakage_twin $master L] eq "" && [leakage_twin $master R] eq ""} {
      set reason no_twin
    }
    if {$reason ne ""} {
      dict incr reasons $reason
      continue
    }
    set slack [leakage_worst_setup [get_pins -of_objects $cell]]
    if {$slack <= $setup_margin} {
      dict incr reasons below_margin
      continue
    }
    lappend ranked [list $slack $inst $cell]
  }
  dict for {reason count} $reasons {
    puts "leakage: $count SLVT cells kept, $reason"
  }
  puts "leakage: [llength $ranked] SLVT cells above the setup margin"

  # Swap the cells with most slack first, each to the slowest flavour that keeps the margins
  # Slew and capacitance are judged over the block after every batch, and a batch that breaks
  # them is undone from its last swap back until they hold.
  set batch {}
  set tried 0
  set start [clock seconds]
  foreach entry [lsort -real -decreasing -index 0 $ranked] {
    lassign $entry slack inst cell
    set master [$inst getMaster]
    incr tried
    if {[leakage_worst_setup [get_pins -of_objects $cell]] <= $setup_margin} {
      continue
    }
    set pins [leakage_watched_pins $cell]
    set slacks [leakage_slacks $pins]
    foreach suffix {R L} {
      set twin [leakage_twin $master $suffix]
      if {$twin eq ""} {
        continue
      }
      $inst swapMaster $twin
      if {[leakage_kept $slacks [leakage_slacks $pins]]} {
        dict set swaps [$inst getName] [list [$master getName] [$twin getName]]
        lappend batch [list $inst $master]
        break
      }
      $inst swapMaster $master
    }
    if {[llength $batch] >= 200} {
      leakage_settle $batch
      set batch {}
    }
    if {$tried % 500 == 0} {
      puts [format "leakage: %d of %d tried, %d swapped, %d s" $tried [llength $ranked] \
        [dict size $swaps] [expr {[clock seconds] - $start}]]
    }
  }
  leakage_settle $batch
  puts [format "leakage: %d of %d tried, %d swapped, %d s" $tried [llength $ranked] \
    [dict size $swaps] [expr {[clock seconds] - $start}]]

  # Leave the verdict to a fresh session
  # After some 8,000 trial swaps the timer's worst slack read -794.86 ps while its own path
  # report and a fresh session with the same swaps read +18.10 ps (run leakage-1), so the
  # chosen swaps are written here and judged by a check pass at this corner.
  leakage_write_swaps
  puts "leakage: the swaps are checked in a fresh session"
  exit
} else {
  # Apply the chosen swaps
  set handle [open $swap_list]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    if {[llength [split $line "\t"]] != 3} {
      error "leakage: cannot read the swap '$line'"
    }
    lassign [split $line "\t"] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "leakage: $name is not a $from in $input"
    }
    set twin [[ord::get_db] findMaster $to]
    if {$twin eq "NULL" || $twin ne [leakage_twin [$inst getMaster] [regsub {.*_} $to {}]]} {
      error "leakage: $to is no twin of $from"
    }
    $inst swapMaster $twin
    dict set swaps $name [list $from $to]
  }
  close $handle
  puts "leakage: [dict size $swaps] swaps applied from $swap_list"

  # Undo the swaps on paths that end below a margin at this corner
  # The cells on every net of such a path are undone too, because a twin's input capacitance moves
  # the delay of the path's driver.
  set setup_floor [expr {min([dict get $before setup], $setup_margin)}]
  set hold_floor [expr {min([dict get $before hold], $hold_margin)}]
  for {set round 1} {$round <= $undo_rounds} {incr round} {
    set undone 0
    foreach {side floor} [list max $setup_floor min $hold_floor] {
      set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max [expr {$floor - 1e-3}]]
      foreach end $ends {
        set cells {}
        foreach pin [[$end path] pins] {
          set net [get_nets -quiet -of_objects $pin]
          set neighbours [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net]}]
          foreach other [concat [list $pin] $neighbours] {
            if {![$other is_top_level_port]} {
              lappend cells [sta::sta_to_db_inst [$other instance]]
            }
          }
        }
        foreach inst [lsort -unique $cells] {
          set name [$inst getName]
          if {[dict exists $swaps $name]} {
            $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $swaps $name] 0]]
            dict unset swaps $name
            incr undone
          }
        }
      }
    }
    if {![leakage_electrical_clean]} {
      error "leakage: slew or capacitance over the limits at $label after the swaps"
    }
    puts "leakage: round $round undid $undone swaps"
    if {$undone == 0} {
      break
    }
  }
}

set after [leakage_figures "after"]

# Write the swaps
# The list is written ahead of the check below, so that a failed pass can be inspected.
leakage_write_swaps

# Hold the result to the margins, or to the input where it was below them
set failed {}
if {[dict get $after setup] < min([dict get $before setup], $setup_margin) - 1e-3} {
  lappend failed "setup below the floor"
}
if {[dict get $after hold] < min([dict get $before hold], $hold_margin) - 1e-3} {
  lappend failed "hold below the floor"
}
if {![leakage_electrical_clean]} {
  lappend failed "slew or capacitance over the limits"
}
if {[llength $failed] > 0} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap input_pins} -digits 2
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 2
  error "leakage: $label fails with [join $failed {, }]"
}

# Write the database
# The fillers were placed by the route before the swaps. The respin's steps take the fillers out
# and place them again on this database, and in the first 1.1 build (run record signoff-11) 4,281
# of them came out with another flavour (SLVT in the base, LVT or RVT in the respin), a change
# below M1 that the respin's gate check failed. So the fillers are placed again here, by the same
# commands as the ECO stage's route; on that build this gave the hash step's 87,764 fillers
# exactly.
if {$output ne ""} {
  if {![info exists ::env(FILL_CELLS)]} {
    error "leakage: FILL_CELLS is not set, the fillers cannot be placed again"
  }
  remove_fillers
  log_cmd filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  log_cmd write_db $output
  puts "leakage: wrote $output"
}
