# ============================================================================
# detail_route.tcl : detailed routing and fill
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint grt
set_layers

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
read_guides $::env(BUILD)/grt/$design.guide
detailed_route \
  -output_drc           $out/route_drc.rpt \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_checkpoint
