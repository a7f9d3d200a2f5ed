# ============================================================================
# global_place.tcl : timing and routability driven global placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint pdn
set_layers

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# ABC's fanout buffers are taken out, since repair rebuilds them from the
# placement. Left in, the timing-driven placer removes them one at a time,
# which took over 20 minutes.
remove_buffers

# Every port gets a buffer. scan_en is released from its case analysis for
# this, because buffer_ports skips a constant input.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
buffer_ports -inputs -outputs
set_case_analysis 0 $scan_enable

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement \
  -timing_driven \
  -routability_driven \
  -density   $::env(PLACE_DENSITY) \
  -pad_left  $::env(CELL_PADDING) \
  -pad_right $::env(CELL_PADDING)

# ----------------------------------------------------------------------------
# Timing with ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_tns -max

save_checkpoint .global
