# Eresma-RMP synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
yosys proc

# Map the clock gate wrapper onto the kit's gate
# The slang frontend gives every instance a module of its own (rmp_clock_gate$PATH).
set gates [tee -q -s result.string select -list-mod rmp_clock_gate*]
foreach module [split [string trim $gates] "\n"] {
  chtype -map $module $::env(SYNTH_CLOCK_GATE)
}
puts "synth: [llength $gates] clock gate wrappers -> $::env(SYNTH_CLOCK_GATE)"

# Build each keep buffer from one kit buffer
# The respin rewires these buffers, so each must stay one cell of its own through placement.
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_in buffer_out
insbuf -buf $buffer_cell $buffer_in $buffer_out rmp_keep_buffer*
setattr -set keep 1 rmp_keep_buffer*/t:$buffer_cell
yosys rename -enumerate -pattern keep_cell% rmp_keep_buffer*/t:$buffer_cell
setattr -mod -unset keep_hierarchy rmp_keep_buffer*
puts "synth: [llength [tee -q -s result.string select -list rmp_keep_buffer*/t:$buffer_cell]] keep buffers"

# Map the kept flops first
# Flops under a keep attribute are needed by the metal-only respin. Mapped to kit flops now, they
# can be neither merged with equal flops nor swept as constants by the generic passes below.
set keep_flop_cell $::env(SYNTH_KEEP_FLOP)
set keep_map $::env(OBJECTS_DIR)/keep_flop_map.v
set map_file [open $keep_map w]
puts $map_file "module \\\$_DFF_P_ (input C, input D, output Q);"
puts $map_file "  $keep_flop_cell _TECHMAP_REPLACE_ (.CLK(C), .D(~D), .QN(Q));"
puts $map_file "endmodule"
close $map_file
attrmvcp -copy -attr keep
select -set kept_flops t:\$dff a:keep %i
setattr -set keep_flop 1 @kept_flops
simplemap @kept_flops
techmap -map $keep_map a:keep_flop
setattr -set keep 1 t:$keep_flop_cell
yosys rename -wire -suffix _keep t:$keep_flop_cell
puts "synth: [llength [tee -q -s result.string select -list t:$keep_flop_cell]] kept flops mapped to $keep_flop_cell"

# Synthesize flat
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# Mark the flops that opt_dff rebuilt
# A flop given a sync reset here loses its name, and with it its partner in sign-off's proof
# against the RTL. Each is marked now and renamed after abc, since a rename before abc reorders
# the cells that abc reads and changes the mapping. A mark survives dfflibmap, a cell name does not.
set flop_names {}
foreach flop [split [string trim [tee -q -s result.string select -list t:\$_*DFF* n:\$* %i]] "\n"] {
  set cell [lindex [split $flop /] end]
  set outputs [tee -q -s result.string select -list c:$cell {%co:+[Q]} w:* %i]
  set wire [lindex [split [string trim $outputs] /] end]
  if {$wire ne "" && [string index $wire 0] ne "\$"} {
    setattr -set rmp_flop_[llength $flop_names] 1 c:$cell
    lappend flop_names $wire
  }
}
puts "synth: [llength $flop_names] rebuilt flops to name after abc"

# Map latches
techmap -map $::env(LATCH_MAP_FILE)

# Map flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
puts "synth: abc at $::env(ABC_CLOCK_PERIOD_IN_PS) ps"
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Name the rebuilt flops
yosys cd $::env(DESIGN_NAME)
set index 0
foreach wire $flop_names {
  set flop [string trim [tee -q -s result.string select -list a:rmp_flop_$index]]
  if {$flop eq "" || [llength [split $flop "\n"]] != 1} {
    error "synth: mark rmp_flop_$index is on [llength [split $flop "\n"]] cells"
  }
  setattr -unset rmp_flop_$index a:rmp_flop_$index
  yosys rename [lindex [split $flop /] end] ${wire}_reg
  incr index
}
yosys cd ..

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
puts "synth: [llength [tee -q -s result.string select -list t:ICG*]] clock gates, [llength [tee -q -s result.string select -list t:DFF*]] flops"

# Write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
