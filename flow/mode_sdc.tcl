# ============================================================================
# mode_sdc.tcl : flat constraints of one mode for the hand-off
# ============================================================================

set design $::env(DESIGN)
set mode   $::env(VIEW_MODE)

suppress_message STA 1212
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/final/$design.odb

# The tree is built, so the clocks are propagated and the port budgets
# carry the clock arrival of the final layout.
set ::clock_tree_built 1
read_spef $::env(BUILD)/final/$design.spef
read_sdc $::env(FLOW_DIR)/../constraints/$design.$mode.sdc

write_sdc -no_timestamp $::env(STAGE_DIR)/$design.$mode.sdc
