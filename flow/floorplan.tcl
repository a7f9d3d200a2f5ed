# ============================================================================
# floorplan.tcl : core outline from the scan netlist's area
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint scan

set block [ord::get_db_block]
set tech  [$db getTech]
set site  [[lindex [$db getLibs] 0] findSite $::env(SITE)]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
# The core holds cells and macros at the set utilization, as a rectangle
# whose width is CORE_ASPECT times its height, on whole rows and sites.
# Tie cells are left out, since the scan chains replace most of them.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    continue
  }
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}

set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area  [expr {($cell_area + $macro_area) / $::env(CORE_UTILIZATION)}]
# Rows come in groups of eight (2.16 um), where rows and M4 tracks meet, so
# a macro flush with the north edge keeps its pins on tracks.
set rows       [expr {8 * int(round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height / 8))}]
set height     [expr {$rows * $row_height}]
set sites      [expr {int(ceil($height * $::env(CORE_ASPECT) / $site_width))}]
set width      [expr {$sites * $site_width}]

set margin $::env(CORE_MARGIN)
set die_width  [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

utl::info FLW 20 [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
utl::info FLW 21 [format "core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $width $height $rows $die_width $die_height]

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan \
  -site      $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_checkpoint
