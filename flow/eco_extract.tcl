# ECO input extraction

source $::env(SCRIPTS_DIR)/util.tcl

# Extract the routed input
# This runs in a session of its own. After an extraction in the ECO session, the detailed router
# found the pins of untouched nets unconnected (DRT-0206), so the ECO only reads the SPEF back.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/6_0_eco_before.spef
puts "eco: wrote $::env(RESULTS_DIR)/6_0_eco_before.spef"
