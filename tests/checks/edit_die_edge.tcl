# ============================================================================
# edit_die_edge.tcl : die north edge moved 20 um up
# ============================================================================

set die [$block getDieArea]
set step [expr {20 * [$block getDbUnitsPerMicron]}]
set moved [odb::Rect]
$moved init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $step}]
$block setDieArea $moved
