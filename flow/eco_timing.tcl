# Timing ECO edits

eco_slack "before repair"

# Repair setup, then hold
# Setup is repaired by sizing and Vt swaps only. Rebuffering builds its trees from the global
# routes, which a routed database holds only as guides, and it stopped with RSZ-0074. Pin swaps,
# cloning and buffer removal are left out to keep the patch small.
log_cmd repair_timing -setup \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose
log_cmd repair_timing -hold \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose

eco_slack "after repair, unrouted"
