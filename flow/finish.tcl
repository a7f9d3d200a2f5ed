# ============================================================================
# finish.tcl : fill, extraction, final timing and hand-off views
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint recover
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Each threshold flavour needs fillers of its own implant.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The layout is written before extraction, which reorders every wire and
# drops the router's patches (the minimum-area and corner-spacing shapes).
write_def $out/$design.def
save_checkpoint

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
read_spef -corner ss $out/$design.spef
read_spef -corner ff $out/$design.spef

# ----------------------------------------------------------------------------
# Final timing, functional mode
# ----------------------------------------------------------------------------
check_constrained
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
report_clock_skew > $out/skew.rpt

set report [open $out/summary.rpt w]
foreach corner {ss ff} {
  puts $report [format "%-4s setup WNS %8.1f  TNS %10.1f  hold WNS %8.1f  TNS %10.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $report
puts [exec cat $out/summary.rpt]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_verilog $out/$design.v
write_abstract_lef -bloat_occupied_layers $out/$design.lef
