# Respin scratch route: the changed nets of a respin step, among held wires
#
# Run by respin_route.tcl in a session of its own, with the held state as a DEF
# (RESPIN_ROUTE_DEF_IN: every kept net special, its shapes near the changed nets as special
# wires) and the changed nets' guides (RESPIN_ROUTE_GUIDES). Writes the routed DEF to
# RESPIN_ROUTE_DEF_OUT and the router's violation count to its log.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] eco_route.tcl]

foreach name {RESPIN_ROUTE_DEF_IN RESPIN_ROUTE_GUIDES RESPIN_ROUTE_DEF_OUT} {
  if {![env_var_exists_and_non_empty $name]} {
    error "respin_route_scratch: $name is not set"
  }
}

log_cmd read_lef $::env(TECH_LEF)
log_cmd read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    log_cmd read_lef $lef
  }
}
log_cmd read_def $::env(RESPIN_ROUTE_DEF_IN)
log_cmd read_guides $::env(RESPIN_ROUTE_GUIDES)
log_cmd set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set violations [eco_detailed_route]
log_cmd write_def $::env(RESPIN_ROUTE_DEF_OUT)
puts "respin_route_scratch: $violations violations"
