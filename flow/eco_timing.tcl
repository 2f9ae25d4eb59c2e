# Timing ECO edits

eco_slack "before repair"

# Repair slew and capacitance
# Sign-off's limits on the extracted layout: the flow's design repair judged the same nets on
# estimates (third sign-off run: 85 pins over 320 ps at SS).
log_cmd repair_design -slew_margin 5 -cap_margin 5 -verbose
eco_slack "after design repair"

# Repair setup, then hold
# Setup is repaired by sizing and Vt swaps only. Rebuffering builds its trees from the global
# routes, which a routed database holds only as guides, and it stopped with RSZ-0074. Pin swaps,
# cloning and buffer removal are left out to keep the patch small.
log_cmd repair_timing -setup \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
eco_slack "after setup repair"

# Swap the cells of the failing paths to SLVT
# The repair above swaps one cell at a time. What it leaves, this swaps by whole paths: every
# logic cell on a path that still misses the margin at the slow corner goes to its SLVT twin,
# worst paths first, while the SLVT share stays under ECO_SLVT_SHARE (the specification allows
# 25%). The twins have the same layout apart from the Vt layers, so no wire moves. The launching
# and capturing registers are swapped too (the flow's repair may not touch scan flops); clock
# gates and the clock tree's buffers, which no data path passes, keep their Vt.
proc eco_slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# A path's pins start on the launching clock's tree; cells that drive a clock net are left out.
proc eco_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc eco_slvt_sweep {margin share_limit} {
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore]} {
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set swapped 0
  set limit [expr {int($cells * $share_limit / 100.0)}]
  foreach round {1 2 3 4 5 6} {
    set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $margin]
    set round_swaps 0
    foreach path $paths {
      foreach pin [[$path path] pins] {
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} {
          continue
        }
        set master [$inst getMaster]
        if {![$master isCore] || [string match ICG* [$master getName]] || [eco_clock_cell $inst]} {
          continue
        }
        set twin [eco_slvt_twin $master]
        if {$twin eq "" || [$inst isDoNotTouch]} {
          continue
        }
        if {$slvt >= $limit} {
          break
        }
        $inst swapMaster $twin
        incr slvt
        incr swapped
        incr round_swaps
      }
    }
    puts [format "eco: SLVT round %d: %d cells swapped on %d paths, share %.2f%%" \
      $round $round_swaps [llength $paths] [expr {100.0 * $slvt / $cells}]]
    if {$round_swaps == 0} {
      break
    }
  }
  return $swapped
}

set share_limit 20
if {[env_var_exists_and_non_empty ECO_SLVT_SHARE]} {
  set share_limit $::env(ECO_SLVT_SHARE)
}
eco_slvt_sweep $::env(SETUP_SLACK_MARGIN) $share_limit
eco_slack "after the SLVT sweep"

# Registers keep their size
# Release 1.0.1 sized the registers of the paths that still failed (SDFH sizes opened here
# alone). A larger flop has its clock pin elsewhere, so its leaf net would be routed again, and
# the clock nets keep their wires through this stage: registers change only their Vt, in the
# SLVT sweep above.

log_cmd repair_timing -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

eco_slack "after repair, unrouted"

# Route with the clock nets held
# The reroute of eco.tcl is replaced by the respin's (respin_route.tcl). With ECO_REROUTE_ALL=1
# (the default) it runs in its whole-block mode: the clock nets are held as special nets with all
# their shapes, so that the stage changes no clock wire, and every other signal net is free to
# the router, the changed ones routed anew and the rest from their present wires. Checked rounds
# then move the nets that meet a clock wire. Two other ways failed (eco-5): on cts-9's attempt F,
# every signal wire destroyed around the held clock nets left about 1,100 corner-spacing markers
# against them, which the router does not see against special wires (24 in one checked tile of
# 48); on route-4, every other wire held as well took the scratch route past 33 GB. With
# ECO_REROUTE_ALL=0 the changed nets are routed alone among every other wire held, as in the
# respin. A changed clock net stops the stage.
source [file join [file dirname [info script]] respin_route.tcl]
set ::respin_route_all [env_var_equals ECO_REROUTE_ALL 1]
set ::respin_route_pin_access 1
set ::respin_route_rounds 10
