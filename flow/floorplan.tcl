# ============================================================================
# floorplan.tcl : die and core outline, rows and tracks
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
# Cell and macro area at the starting utilization, for the log. Tie cells
# are left out, since the scan chains replace most of them.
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
utl::info FLW 20 [format "cells %.1f um2, macros %.1f um2, %.1f um2 of core at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $::env(CORE_UTILIZATION)}]]

# The outline was sized from the trial netlist at the starting utilization
# and is fixed since the RTL freeze. The die is 3:2 as well, so its margins
# differ by side. The south margin must be whole row groups, or the rows
# shift off the core edge and the macros flush with it.
set width      $::env(CORE_WIDTH)
set height     $::env(CORE_HEIGHT)
set die_width  $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x   [expr {($die_width - $width) / 2}]
set margin_y   [expr {($die_height - $height) / 2}]
set rows       [expr {round($height / $row_height)}]
if {abs($rows * $row_height - $height) > 1e-6 || abs(round($width / $site_width) * $site_width - $width) > 1e-6} {
  utl::error FLW 22 "core $width x $height um is not whole rows and sites"
}
utl::info FLW 21 [format "core %.3f x %.3f um (%d rows, %.1f%% of it needed), die %.3f x %.3f um" \
  $width $height $rows [expr {100 * $core_area / ($width * $height)}] $die_width $die_height]

# ----------------------------------------------------------------------------
# Outline, rows and tracks
# ----------------------------------------------------------------------------
initialize_floorplan \
  -site      $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

set core [$block getCoreArea]
set built [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {$built ne [format "%.3f x %.3f" $width $height]} {
  utl::error FLW 23 "core came out $built um, not $width x $height um"
}

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_checkpoint
