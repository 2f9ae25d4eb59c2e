# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 801 "scan_swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Replace one flop by its scan twin
proc replace_flop { block inst scan_master inverter_master scan_en_net } {
  set name [$inst getName]
  set d_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_pin [expr { $inverter_master == "" ? "QN" : "Q" }]
  set output_net [[$inst findITerm $output_pin] getNet]
  if { $output_net == "NULL" } {
    set output_net [odb::dbNet_create $block "${name}.scan_output"]
  }

  # DFFHQx4 has Q, SDFH only QN: invert D to keep the output net's function.
  if { $inverter_master != "" } {
    set inverter [odb::dbInst_create $block $inverter_master "${name}.scan_inverter"]
    set inverted_net [odb::dbNet_create $block "${name}.scan_inverted"]
    [$inverter findITerm A] connect $d_net
    [$inverter findITerm Y] connect $inverted_net
    set d_net $inverted_net
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm D] connect $d_net
  [$scan_flop findITerm CLK] connect $clock_net
  [$scan_flop findITerm QN] connect $output_net
  [$scan_flop findITerm SE] connect $scan_en_net

  # SI loops back to QN until stitching, so no tie net pulls the placement.
  [$scan_flop findITerm SI] connect $output_net
  return $scan_flop
}

# Swap the flops
set swapped [dict create]
set unsupported {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive vt] } {
    set inverter_master ""
  } elseif { [regexp {^DFFHQx(\d+)_(ASAP7_75t_\w+)$} $master_name -> drive vt] } {
    set inverter_master [$db findMaster INVx1_$vt]
  } elseif { [regexp {^(DFF|SDFL|DHL|DLL)} $master_name] } {
    lappend unsupported "[$inst getName] ($master_name)"
    continue
  } else {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 802 "scan_swap: no SDFHx${drive}_$vt for $master_name"
  }
  replace_flop $block $inst $scan_master $inverter_master $scan_en_net
  dict incr swapped "$master_name -> [$scan_master getName]"
}
if { [llength $unsupported] > 0 } {
  utl::error FLW 803 "scan_swap: [llength $unsupported] flops have no scan twin: [lrange $unsupported 0 9]"
}

# Give clock gates the scan enable
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set se [$inst findITerm SE]
  set old_net [$se getNet]
  if { $old_net != "NULL" } {
    $se disconnect
    lappend ties $old_net
  }
  $se connect $scan_en_net
  incr gates
}

# Remove ties left without loads
set removed_ties 0
foreach net [lsort -unique $ties] {
  if { $net == $scan_en_net } {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach driver $drivers {
      if { [string match TIE* [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
        incr removed_ties
      }
    }
    odb::dbNet_destroy $net
  }
}

# Report
set total 0
dict for {kind count} $swapped {
  puts "scan_swap: $count x $kind"
  incr total $count
}
puts "scan_swap: $total flops swapped, $gates clock gates on scan_en, $removed_ties ties removed"
