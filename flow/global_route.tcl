# ============================================================================
# global_route.tcl : global routing, antennas and repair on routed estimates
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

# The tree is built, so clocks are propagated from here on. Without this the
# repair below timed ideal clocks and missed the skew of the gated groups.
set ::clock_tree_built 1
load_checkpoint cts
set_layers

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
global_route \
  -congestion_iterations 50 \
  -congestion_report_file $out/congestion.rpt \
  -verbose

# Port budgets follow the clock arrival, so the constraints are read again
# once the clock nets have routed parasitics.
estimate_parasitics -global_routing
read_constraints

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# scan_en is released, as at the tree, so that shift paths keep their hold
# repair.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
for {set round 0} {$round < 4 && [sta::worst_slack -min] < 0} {incr round} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement
global_route -end_incremental \
  -congestion_report_file $out/congestion_repair.rpt

# Legalizing the repaired cells and rerouting their nets cost up to 90 ps
# on the first trial, so setup is repaired again on the new routes.
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  if {[sta::worst_slack -max] >= 0} {
    break
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
  detailed_placement
  global_route -end_incremental
}

set_case_analysis 0 $scan_enable

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit gives no antenna rules and no diode cell, so this only confirms
# that nothing is flagged.
check_antennas

# ----------------------------------------------------------------------------
# Timing on global-route parasitics
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
check_constrained
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $out/$design.guide
save_checkpoint
