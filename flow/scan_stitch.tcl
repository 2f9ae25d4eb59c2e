# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clk_chains 7

# Trace a clock net back to its port
proc clock_port { net } {
  for { set hop 0 } { $hop < 16 } { incr hop } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if { $iterm != "NULL" && [$iterm getNet] != "NULL" } {
        set input $iterm
        break
      }
    }
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the flops by clock domain
set domain_of_net [dict create]
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" } {
    utl::error FLW 821 "scan_stitch: [$inst getName] has no clock"
  }
  set net_name [$net getName]
  if { ![dict exists $domain_of_net $net_name] } {
    dict set domain_of_net $net_name [clock_port $net]
  }
  set domain [dict get $domain_of_net $net_name]
  if { ![dict exists $domain_flops $domain] } {
    utl::error FLW 822 "scan_stitch: [$inst getName] is clocked from '$domain', not clk or pclk"
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $domain [list $x $y $inst]
}
puts "scan_stitch: [llength [dict get $domain_flops clk]] clk flops,\
  [llength [dict get $domain_flops pclk]] pclk flops"

# Order a region as a U: down its west half and up its east half
proc order_region { flops dbu } {
  set by_x [lsort -integer -index 0 $flops]
  set half [expr { [llength $by_x] / 2 }]
  set ordered {}
  foreach part [list [lrange $by_x 0 [expr { $half - 1 }]] [lrange $by_x $half end]] direction {down up} {
    if { [llength $part] == 0 } {
      continue
    }
    set x0 [lindex $part 0 0]
    set x1 [lindex $part end 0]
    set ys [lsort -integer [lmap flop $part { lindex $flop 1 }]]
    set area [expr { double(max($x1 - $x0, $dbu)) * max([lindex $ys end] - [lindex $ys 0], $dbu) }]

    # Snake across bands about 1.7 flop spacings tall
    set band [expr { max($dbu, int(sqrt(3.0 * $area / [llength $part]))) }]
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr { [lindex $flop 1] / $band }] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if { $direction == "down" } {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $bands $key]]
      if { $turn } {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set turn [expr { !$turn }]
    }
  }
  return $ordered
}

# Split the clk flops into strips of equal count
set clk_flops [lsort -integer -index 0 [dict get $domain_flops clk]]
set total [llength $clk_flops]
set strips {}
for { set c 0 } { $c < $clk_chains } { incr c } {
  set first [expr { $c * $total / $clk_chains }]
  set last [expr { ($c + 1) * $total / $clk_chains - 1 }]
  lappend strips [order_region [lrange $clk_flops $first $last] $dbu]
}

# Match strips to scan_in pins from west to east
set pin_x {}
for { set c 0 } { $c < $clk_chains } { incr c } {
  set box [[$block findBTerm "scan_in\[$c\]"] getBBox]
  lappend pin_x [list $c [expr { [$box xMin] + [$box xMax] }]]
}
set chains [dict create]
foreach entry [lsort -integer -index 1 $pin_x] strip $strips {
  dict set chains [lindex $entry 0] $strip
}
dict set chains 7 [order_region [dict get $domain_flops pclk] $dbu]

# Keep synchronizer first stages off the chain ends
proc register_name { inst } {
  regsub {\$_.*$} [$inst getName] ""
}
proc is_stage_one { inst } {
  regexp {(^|[./])stage1(_q)?(\\\[|$)} [register_name $inst]
}
set moved 0
dict for {c chain} $chains {
  set insts [lmap flop $chain { lindex $flop 2 }]
  foreach inst $insts {
    if { ![is_stage_one $inst] } {
      continue
    }
    regsub {stage1} [register_name $inst] stage2 partner_name
    set names [lmap i $insts { register_name $i }]
    set partner_index [lsearch -exact $names $partner_name]
    set index [lsearch -exact $insts $inst]
    if { $partner_index < 0 || $partner_index == $index + 1 } {
      continue
    }

    # Put the second stage right behind the first
    set partner [lindex $insts $partner_index]
    set insts [lreplace $insts $partner_index $partner_index]
    set index [lsearch -exact $insts $inst]
    set insts [linsert $insts [expr { $index + 1 }] $partner]
    incr moved
  }
  set last [llength $insts]
  while { $last > 0 && [is_stage_one [lindex $insts [expr { $last - 1 }]]] } {
    incr last -1
  }
  if { $last == 0 } {
    utl::error FLW 824 "scan_stitch: chain $c holds only synchronizer first stages"
  }
  if { $last < [llength $insts] } {
    set tail [lindex $insts [expr { $last - 1 }]]
    set insts [linsert [lreplace $insts [expr { $last - 1 }] [expr { $last - 1 }]] end $tail]
    incr moved
  }
  dict set chains $c $insts
}
puts "scan_stitch: $moved synchronizer flops moved in chain order"

# Find the net a port drives or is driven by
proc port_net { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    utl::error FLW 823 "scan_stitch: the design has no $name port"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Connect the chains
# The scan outputs were tied when the ports were buffered, so each gets its port buffer here,
# next to its pin, and detailed placement legalizes it.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
set buffered 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance x_um y_um"
foreach c [lsort -integer [dict keys $chains]] {
  set insts [dict get $chains $c]
  set previous_net [port_net $block "scan_in\[$c\]"]
  set position 0
  set length 0
  set previous_location {}
  foreach inst $insts {
    set si [$inst findITerm SI]
    if { [$si getNet] != "NULL" } {
      $si disconnect
    }
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
    lassign [$inst getLocation] x y
    puts $report [format "%d %d %s %.3f %.3f" $c $position [$inst getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
    if { $previous_location != {} } {
      lassign $previous_location px py
      incr length [expr { abs($x - $px) + abs($y - $py) }]
    }
    set previous_location [list $x $y]
    incr position
  }

  # Drive scan_out from the last flop in place of its tie
  set out_net [port_net $block "scan_out\[$c\]"]
  set driver [$out_net getFirstOutput]
  if { $driver != "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous_net
  } else {
    set tie_net $out_net
    set out_port [$block findBTerm "scan_out\[$c\]"]
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$c"]
    $out_port connect $port_net
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$c"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $port_net
    set pin_box [$out_port getBBox]
    $buffer setLocation [expr { min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }] \
      [expr { min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
    $buffer setPlacementStatus PLACED
    incr buffered
  }
  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [$tie_net getFirstOutput]
    if { $tie != "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$tie getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  puts [format "scan_stitch: chain %d has %d flops, %.0f um from flop to flop" $c $position [expr { double($length) / $dbu }]]
}
close $report
puts "scan_stitch: $buffered scan outputs given a port buffer"

# Join the port buffers' supplies
global_connect
