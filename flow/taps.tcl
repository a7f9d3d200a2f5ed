# ============================================================================
# taps.tcl : row cuts around macros, well taps and end caps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# Rows are cut a halo away from every macro, which keeps cells out of the
# room left for the fakeram hold buffers and the macro grids.
tapcell \
  -distance       $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x   $::env(MACRO_HALO) \
  -halo_width_y   $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# A short row beside a macro would get no tap, so the macro placement must
# leave none.
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
  if {$width < $::env(MIN_CHANNEL)} {
    utl::warn FLW 50 [format "row %s is %.2f um wide" [$row getName] $width]
    incr short
  }
}
if {$short} {
  utl::error FLW 51 "$short rows are shorter than $::env(MIN_CHANNEL) um"
}

save_checkpoint
