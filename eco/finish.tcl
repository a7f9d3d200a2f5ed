# ============================================================================
# finish.tcl : Change A fill, extraction and views
# ============================================================================

# The release's finish script, run on the ECO's routed database in place
# of the recovery stage's, so that a change there reaches the ECO too.
set file [open $::env(FLOW_DIR)/finish.tcl]
set text [read $file]
close $file
if {![regsub {\nload_checkpoint recover\n} $text "\nload_checkpoint route\n" text]} {
  error "finish.tcl does not load the recovery stage"
}
eval $text
