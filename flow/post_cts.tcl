# After the clock tree

# Hang the banks on the register tree
source $::env(FLOW_SCRIPTS)/bank_clocks_on.tcl

# Time against the built tree
# Port budgets follow the mean clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(RMP_SDC_FILE)

# Put every register on the leaf level
source $::env(FLOW_SCRIPTS)/clock_leaf_sinks.tcl
source $::env(FLOW_SCRIPTS)/register_gates_on.tcl

# Balance the region trees, trim the register gates to the registers on leaves, delay the leaves
# that are early on their region's gated registers, and balance again
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
source $::env(FLOW_SCRIPTS)/register_gates_trim.tcl
source $::env(FLOW_SCRIPTS)/clock_leaf_trim.tcl
source $::env(FLOW_SCRIPTS)/clock_balance.tcl

# Order each scan chain by clock net
source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
estimate_parasitics -placement

# Repair slew and load
# The functional SDC holds scan_en at 0, and repair_design leaves a net under case analysis
# alone, so the case is lifted for the one command. The scan_en tree is dont_touch and stays as
# it was built.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
