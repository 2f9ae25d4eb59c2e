# Respin node hash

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

proc respin_inst {name} {
  set inst [[ord::get_db_block] findInst [respin_name $name]]
  if {$inst eq "NULL"} {
    error "respin: no cell $name"
  }
  return $inst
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

# Find the keep buffers and the free spare XOR2
set buffers {}
for {set lane 0} {$lane < 8} {incr lane} {
  for {set bit 0} {$bit < 2} {incr bit} {
    set buffer [respin_inst "u_agu.lane\[$lane\].u_node_bit$bit.keep_cell0"]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      error "respin_hash: [$buffer getName] is a [[$buffer getMaster] getName], not a buffer"
    }
    lappend buffers [list $lane $bit $buffer]
  }
}
respin_index
set xors {}
foreach inst $::respin_spares {
  if {[string match XOR2x* [[$inst getMaster] getName]] && [respin_free $inst]} {
    lappend xors $inst
  }
}
puts "respin_hash: [llength $buffers] keep buffers, [llength $xors] free spare XOR2"

# Pair each buffer with a nearby XOR2
# The pairing keeps the farthest pair as short as it can be, as the placed-design check measures it,
# and each buffer tries its nearest XOR2 first.
proc respin_augment {key candidates limit visited} {
  upvar $visited seen
  foreach candidate [dict get $candidates $key] {
    lassign $candidate xor distance
    if {$distance > $limit || [dict exists $seen $xor]} {
      continue
    }
    dict set seen $xor 1
    if {![dict exists $::respin_owner $xor]
        || [respin_augment [dict get $::respin_owner $xor] $candidates $limit seen]} {
      dict set ::respin_owner $xor $key
      return 1
    }
  }
  return 0
}

# Match every buffer to an XOR2 of its own within a limit
proc respin_match {candidates limit} {
  set ::respin_owner [dict create]
  foreach key [dict keys $candidates] {
    set seen [dict create]
    if {![respin_augment $key $candidates $limit seen]} {
      return {}
    }
  }
  set matched [dict create]
  dict for {xor key} $::respin_owner {
    foreach candidate [dict get $candidates $key] {
      if {[lindex $candidate 0] eq $xor} {
        dict set matched $key $candidate
      }
    }
  }
  return $matched
}

# Find the shortest limit that serves every buffer
set candidates [dict create]
set limits {}
foreach entry $buffers {
  lassign [respin_centre [lindex $entry 2]] x y
  set nearest [lmap xor $xors {list $xor [respin_distance $xor $x $y]}]
  set nearest [lrange [lsort -real -index 1 $nearest] 0 15]
  dict set candidates [lrange $entry 0 1] $nearest
  lappend limits {*}[lmap candidate $nearest {lindex $candidate 1}]
}
set limits [lsort -real -unique $limits]
set low 0
set high [expr {[llength $limits] - 1}]
if {[respin_match $candidates [lindex $limits $high]] eq {}} {
  error "respin_hash: no XOR2 of its own for every keep buffer"
}
while {$low < $high} {
  set middle [expr {($low + $high) / 2}]
  if {[respin_match $candidates [lindex $limits $middle]] ne {}} {
    set high $middle
  } else {
    set low [expr {$middle + 1}]
  }
}
set matched [respin_match $candidates [lindex $limits $low]]

# Fold address bits 11 and 12 into node bits 0 and 1
# Synthesis named no net after address bits 11 and 12, so they are taken from lane j's address
# flops (queue_addr[48j+11] and [48j+12]). The buffer's input must be the inverse of the QN of
# bit 3 or 4, which confirms the polarity rule that respin_register_net applies to them.
set ::respin_taken {}
set worst 0
foreach entry $buffers {
  lassign $entry lane bit buffer
  lassign [dict get $matched [list $lane $bit]] xor distance
  set worst [expr {max($worst, $distance)}]
  lassign [respin_centre $xor] x y

  set node [[$buffer findITerm Y] getNet]
  set node_address [[$buffer findITerm A] getNet]
  set reference [respin_flop "u_agu.queue_addr\[[expr {48 * $lane + 3 + $bit}]\]"]
  set reference_qn [[$reference findITerm QN] getNet]
  if {$node_address ni [respin_inverses $reference_qn]} {
    error "respin_hash: [$node_address getName] is not the inverse of [$reference_qn getName]"
  }
  set register "u_agu.queue_addr\[[expr {48 * $lane + 11 + $bit}]\]"
  set address [respin_register_net $register 1 $x $y "u_agu.group_address\[$lane\]\[[expr {11 + $bit}]\]"]

  set loads {}
  foreach iterm [$node getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [$node getBTerms]] > 0} {
    error "respin_hash: [$node getName] reaches a port"
  }
  puts "respin_hash: lane $lane bit $bit: [$buffer getName] to [$xor getName],\
    [respin_um $distance] um apart, address bit [expr {11 + $bit}] from [$address getName],\
    [llength $loads] loads moved"

  # Drive the node loads from the XOR2
  # Moving the loads keeps the buffer and its output net as they are.
  set folded [odb::dbNet_create [ord::get_db_block] [respin_name "u_agu.lane\[$lane\].node_folded\[$bit\]"]]
  respin_connect $xor A $node
  respin_connect $xor B $address
  respin_connect $xor Y $folded
  lappend ::respin_taken $xor
  foreach iterm $loads {
    respin_connect [$iterm getInst] [[$iterm getMTerm] getName] $folded
  }
}

puts "respin_hash: [llength $::respin_taken] spare gates taken, farthest XOR2 [respin_um $worst] um from its buffer"

# Route only the changed nets, every other wire held as it is
source [file join [file dirname [info script]] respin_route.tcl]
