# ============================================================================
# view.tcl : Liberty timing view for one corner
# ============================================================================

# One corner a session, since with several loaded the fast view takes the
# slow corner's clock-to-output and hides hold misses at the top.
set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)

suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

foreach lib [concat $::env(${corner}_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/final/$design.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(BUILD)/final/$design.spef

# The driving cell of the clock port would otherwise enter every arc.
set_drive 0 [all_inputs]

write_timing_model -library_name ${design}_[string tolower $corner] -cell_name $design \
  $::env(STAGE_DIR)/${design}_[string tolower $corner].lib
