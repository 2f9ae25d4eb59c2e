# Registers off the leaf level

# Walk the clk tree from its port through the clock buffers
# A leaf buffer drives registers and no buffer. A net that drives both holds registers that
# arrive one buffer early: region 3,2,0 of release 1.0.1 had one, 39 ps ahead of its region at SS.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  set mixed {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
          incr buffers
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]
                && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    if {[llength $registers] && !$buffers} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend leaves [$driver getInst]
      }
    } elseif {[llength $registers]} {
      lappend mixed $net $registers
    }
  }
  return [list $leaves $mixed]
}

# Move each such register to the nearest leaf buffer
set block [ord::get_db_block]
lassign [clock_tree_nets] ::clock_leaf_buffers mixed
set moved 0
foreach {net registers} $mixed {
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance 0
    foreach leaf $::clock_leaf_buffers {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      utl::error FLW 966 "clock_leaf_sinks: no leaf for [[$iterm getInst] getName]"
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
    puts [format "clock_leaf_sinks: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
}
puts "clock_leaf_sinks: [llength $::clock_leaf_buffers] leaf buffers, $moved registers moved to the leaf level"
