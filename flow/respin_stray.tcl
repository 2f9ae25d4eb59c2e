# Respin stray flag

# Spare cell helpers
# An ECO round is kept by the content of its edit script and of the files named in its stamp
# (ECO_STAMP_FILES, respin_route.tcl for the respin), so the helpers are written here and not
# sourced from a shared file.
proc respin_um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDefUnits]}]]
}

proc respin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc respin_distance {inst x y} {
  lassign [respin_centre $inst] cx cy
  return [expr {hypot($cx - $x, $cy - $y)}]
}

# Escape the brackets of a name as the database stores them
proc respin_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc respin_net {name} {
  set net [[ord::get_db_block] findNet [respin_name $name]]
  if {$net eq "NULL"} {
    error "respin: no net $name"
  }
  return $net
}

proc respin_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "respin: [$inst getName] has no output"
}

# Index the flops and the spare cells
# A flop is found by its register name, without the suffix that synthesis gave it.
proc respin_index {} {
  if {[info exists ::respin_flops]} {
    return
  }
  set ::respin_flops [dict create]
  set ::respin_spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_[a-z]+_\d+\.} $name]} {
      lappend ::respin_spares $inst
    } elseif {[regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
      dict set ::respin_flops [regsub {\$.*$} $name {}] $inst
    }
  }
  puts "respin: [dict size $::respin_flops] flops, [llength $::respin_spares] spare cells"
}

proc respin_flop {register} {
  respin_index
  set key [respin_name $register]
  if {![dict exists $::respin_flops $key]} {
    error "respin: no flop for register $register"
  }
  return [dict get $::respin_flops $key]
}

# List the nets that carry a net's signal through buffers
proc respin_copies {net} {
  set copies {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending next]
    if {$next in $copies} {
      continue
    }
    lappend copies $next
    foreach iterm [$next getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[respin_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $copies
}

# List the nets that carry a net's inverse, through one inverter and buffers
proc respin_inverses {net} {
  set inverses {}
  foreach copy [respin_copies $net] {
    foreach iterm [$copy getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} {
        set output [[respin_output $inst] getNet]
        if {$output ne "NULL"} {
          lappend inverses {*}[respin_copies $output]
        }
      }
    }
  }
  return [lsort -unique $inverses]
}

# Pick the net with a pin nearest to a point
proc respin_nearest_net {nets x y} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set distance [respin_distance [$iterm getInst] $x $y]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

# Check that a spare is still unused
# A gate is free while its inputs sit on a tie net and its output drives nothing, a flop while its
# D pin sits on a tie net.
proc respin_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match TIELO* [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc respin_free {inst} {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    return [respin_tied [$inst findITerm D]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![respin_tied $iterm]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a kind nearest to a point
proc respin_take {kind x y} {
  respin_index
  set best ""
  set best_distance 1e18
  foreach inst $::respin_spares {
    if {![regexp "^${kind}x" [[$inst getMaster] getName]] || ![respin_free $inst]} {
      continue
    }
    set distance [respin_distance $inst $x $y]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "respin: no free spare $kind left"
  }
  return $best
}

# Move a pin onto a net
# Spare cells and their tie nets are dont_touch, so the flag is lifted for the change and set
# again. Any other dont_touch cell stops the script.
proc respin_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held {}
  if {[regexp {^spare_} [$inst getName]] && [$inst isDoNotTouch]} {
    lappend held $inst
  }
  if {$old ne "NULL" && [$old isDoNotTouch] && [respin_tied $iterm]} {
    lappend held $old
  }
  foreach object $held {
    $object setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Take a spare gate near a point, wire its inputs and drive a new net
proc respin_gate {kind x y inputs output} {
  set gate [respin_take $kind $x $y]
  foreach {pin net} $inputs {
    respin_connect $gate $pin $net
  }
  set block [ord::get_db_block]
  if {[$block findNet [respin_name $output]] ne "NULL"} {
    error "respin: net $output exists already"
  }
  set net [odb::dbNet_create $block [respin_name $output]]
  respin_connect $gate [[[respin_output $gate] getMTerm] getName] $net
  lappend ::respin_taken $gate
  set pins [lmap {pin input} $inputs {string cat $pin = [$input getName]}]
  lassign [respin_centre $gate] gx gy
  puts "respin: [$gate getName] [[$gate getMaster] getName] at ([respin_um $gx], [respin_um $gy]):\
    [join $pins {, }] -> $output"
  return $net
}

# Find a net that carries a register's value or its inverse near a point
# Synthesis stores a register's value in its QN flop, so QN carries the inverse. A kept flop
# stores the inverse (the synthesis keep flop map), so its QN carries the value. With no net of
# the wanted polarity, a spare inverter near the point makes one.
proc respin_register_net {register value x y output} {
  set flop [respin_flop $register]
  set qn [[$flop findITerm QN] getNet]
  set kept [string match *_keep [$flop getName]]
  set wanted [expr {$kept == $value ? [respin_copies $qn] : [respin_inverses $qn]}]
  if {[llength $wanted] > 0} {
    return [respin_nearest_net $wanted $x $y]
  }
  set other [expr {$kept == $value ? [respin_inverses $qn] : [respin_copies $qn]}]
  puts "respin: no net carries [expr {$value ? {} : {the inverse of }}]$register, a spare inverter makes it"
  return [respin_gate INV $x $y [list A [respin_nearest_net $other $x $y]] $output]
}

# Trace a clock pin to its port through buffers and inverters
proc respin_clock_port {iterm} {
  set inversions 0
  for {set hop 0} {$hop < 32} {incr hop} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "respin: [[$iterm getInst] getName] has an open clock path"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {$inversions % 2} {
          error "respin: clock of [[$iterm getInst] getName] is inverted"
        }
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "respin: clock net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      error "respin: clock net [$net getName] is driven by $master"
    }
    set iterm [[$driver getInst] findITerm A]
  }
  error "respin: clock path longer than 32 cells"
}

# Find the idle bits and the read path of STATUS bit 1
set sx 0
set sy 0
for {set k 0} {$k < 8} {incr k} {
  lassign [respin_centre [respin_flop "u_return_in.ret_idle\[$k\]_keep"]] x y
  incr sx $x
  incr sy $y
}
set tree_x [expr {$sx / 8}]
set tree_y [expr {$sy / 8}]
set hold [respin_flop "u_regs.response_data\[1\]_keep"]
lassign [respin_centre $hold] hold_x hold_y
set hold_d [[$hold findITerm D] getNet]
puts "respin_stray: idle bits around ([respin_um $tree_x], [respin_um $tree_y]),\
  [$hold getName] at ([respin_um $hold_x], [respin_um $hold_y]) with D on [$hold_d getName]"

# Take the flag's flop
# The flop has only QN, so it stores the inverse of the flag and QN carries the flag itself. Its
# clock, scan input and scan enable stay as they are.
set ::respin_taken {}
set flag_flop [respin_take SDFH $hold_x $hold_y]
set port [respin_clock_port [$flag_flop findITerm CLK]]
if {$port ne "clk"} {
  error "respin_stray: [$flag_flop getName] is clocked from $port, not clk"
}
set flag [[$flag_flop findITerm QN] getNet]
puts "respin_stray: flag in [$flag_flop getName], clock [[[$flag_flop findITerm CLK] getNet] getName] from clk,\
  scan enable [[[$flag_flop findITerm SE] getNet] getName], QN on [$flag getName]"

# OR the eight idle bits
# idle_none[m] = !(ret_idle[2m] | ret_idle[2m+1]), idle_any[h] = OR of four bits, idle_none = !OR of eight
set idle {}
for {set k 0} {$k < 8} {incr k} {
  lappend idle [respin_register_net "u_return_in.ret_idle\[$k\]_keep" 1 $tree_x $tree_y "u_regs.ret_idle_copy\[$k\]"]
}
set none_of_pair {}
for {set m 0} {$m < 4} {incr m} {
  lappend none_of_pair [respin_gate NOR2 $tree_x $tree_y \
    [list A [lindex $idle [expr {2 * $m}]] B [lindex $idle [expr {2 * $m + 1}]]] "u_regs.idle_none\[$m\]"]
}
set any_of_four {}
for {set h 0} {$h < 2} {incr h} {
  lappend any_of_four [respin_gate NAND2 $tree_x $tree_y \
    [list A [lindex $none_of_pair [expr {2 * $h}]] B [lindex $none_of_pair [expr {2 * $h + 1}]]] \
    "u_regs.idle_any\[$h\]"]
}
set idle_none [respin_gate NOR2 $tree_x $tree_y [list A [lindex $any_of_four 0] B [lindex $any_of_four 1]] \
  u_regs.idle_none]

# Set, clear and reset the flag
# The flag's next value is !reset & (any idle | flag & !clear), with clear = status_write &
# request_data[1], so a set wins over a clear in the same cycle. The flop takes its inverse:
#   stray_clear_n = NAND2(status_write, request_data[1])
#   stray_keep_n = NAND2(flag, stray_clear_n) = !(flag & !clear)
#   stray_next_n = AO22(reset, reset, idle_none, stray_keep_n)
set status_write [respin_nearest_net [respin_copies [respin_net u_regs.status_write]] $hold_x $hold_y]
set data_bit [respin_register_net "u_apb.request_data\[1\]" 1 $hold_x $hold_y "u_regs.request_data_copy\[1\]"]
set reset [respin_register_net u_regs.reset_sync.data_out 0 $hold_x $hold_y u_regs.reset_copy]
set clear_n [respin_gate NAND2 $hold_x $hold_y [list A $status_write B $data_bit] u_regs.stray_clear_n]
set keep_n [respin_gate NAND2 $hold_x $hold_y [list A $flag B $clear_n] u_regs.stray_keep_n]
set next_n [respin_gate AO22 $hold_x $hold_y [list A1 $reset A2 $reset B1 $idle_none B2 $keep_n] \
  u_regs.stray_next_n]
respin_connect $flag_flop D $next_n
lappend ::respin_taken $flag_flop

# Read the flag as STATUS bit 1
# read_hold[1]_keep stores the inverse too, and the base's D logic reads STATUS bit 1 as zero. A
# STATUS read that executes with the flag set must load a one, so the new D is the old D AND NOT
# that read. The AO22's B inputs stay tied low.
#   stray_read_start = NOR2(!request_synced, reset)
#   stray_read_idle_n = NAND2(!acknowledge, !request_write)
#   stray_status_n = NAND2(status_select, flag)
#   stray_status_read = NOR2(stray_read_idle_n, stray_status_n)
#   stray_read_n = NAND2(stray_read_start, stray_status_read)
#   read_hold_next_n[1] = AO22(old D, stray_read_n, 0, 0)
set request_n [respin_register_net u_regs.request_sync.data_out 0 $hold_x $hold_y u_regs.request_synced_n]
set acknowledge_n [respin_register_net u_regs.acknowledge 0 $hold_x $hold_y u_regs.acknowledge_n]
set write_n [respin_register_net u_apb.request_write 0 $hold_x $hold_y u_regs.request_write_n]
set status_select [respin_nearest_net [respin_copies [respin_net u_regs.status_select]] $hold_x $hold_y]
set start [respin_gate NOR2 $hold_x $hold_y [list A $request_n B $reset] u_regs.stray_read_start]
set idle_n [respin_gate NAND2 $hold_x $hold_y [list A $acknowledge_n B $write_n] u_regs.stray_read_idle_n]
set status_n [respin_gate NAND2 $hold_x $hold_y [list A $status_select B $flag] u_regs.stray_status_n]
set status_read [respin_gate NOR2 $hold_x $hold_y [list A $idle_n B $status_n] u_regs.stray_status_read]
set read_n [respin_gate NAND2 $hold_x $hold_y [list A $start B $status_read] u_regs.stray_read_n]
set hold_next [respin_gate AO22 $hold_x $hold_y [list A1 $hold_d A2 $read_n] "u_regs.read_hold_next_n\[1\]"]
respin_connect $hold D $hold_next

puts "respin_stray: [expr {[llength $::respin_taken] - 1}] spare gates and 1 spare flop taken"

# Route only the changed nets, every other wire held as it is
source [file join [file dirname [info script]] respin_route.tcl]
