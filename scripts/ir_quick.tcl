# Quick static IR estimate

# The load stands in for the workload's power at TT, so a grid can be judged on a placed
# database long before signoff's own analysis has a routed one.
set database $::env(IR_DATABASE)
set sources $::env(IR_SOURCES)
set cell_mw [expr {double($::env(IR_CELL_MW))}]
set bank_mw [expr {double($::env(IR_BANK_MW))}]
set output $::env(IR_OUTPUT)
file mkdir $output

# Read the design
foreach lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_nldm_2*.lib*] {
  read_liberty $lib
}
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
read_db $database

# Give every layer and cut the extraction rules' resistance
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_layer_rc -via V7 -resistance 8.2e-3
set_layer_rc -via V8 -resistance 6.3e-3

# Set each instance's power
# Static power analysis at the default activity gives the spread over the cells, which is scaled
# to the workload's cell power. Each bank is set to its share of the workload's bank power, since
# its Liberty view carries a small part of it.
read_sdc $::env(IR_SDC)
set scene [sta::cmd_scene]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [[$inst getMaster] getName]
  }
}
set macros [lsort -unique $macros]
set cells {}
set total 0.0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macros} {
    continue
  }
  set power [lindex [sta::instance_power $cell $scene] 3]
  lappend cells [string map {[ \\[ ] \\]} [get_full_name $cell]] $power
  set total [expr {$total + $power}]
}
set scale [expr {$cell_mw * 1e-3 / $total}]
foreach {name power} $cells {
  set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
}
set banks 0
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in $macros} {
    set_pdnsim_inst_power -inst [string map {[ \\[ ] \\]} [get_full_name $cell]] -power [expr {$bank_mw * 1e-3}]
    incr banks
  }
}
puts [format "ir_quick: %d cells scaled from %.1f to %.1f mW, %d banks at %.2f mW" [expr {[llength $cells] / 2}] \
  [expr {$total * 1e3}] $cell_mw $banks $bank_mw]

# Solve each net
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  if {$sources eq "STRAPS"} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $output/$net.voltage.csv
  } else {
    analyze_power_grid -net $net -vsrc $sources/$net.vsrc -voltage_file $output/$net.voltage.csv \
      -error_file $output/$net.errors.txt
  }
}
