# ============================================================================
# detail_route.tcl : detailed routing
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint grt
set_layers

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# Routing alone may use every core, since nothing else runs beside it.
set_thread_count $::env(ROUTE_THREADS)
read_guides $::env(BUILD)/grt/$design.guide
detailed_route \
  -output_drc           $out/route_drc.rpt \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -verbose 1

save_checkpoint
