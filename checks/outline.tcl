# ============================================================================
# outline.tcl : die and core shape, areas and utilization
# ============================================================================

source [file dirname [info script]]/common.tcl

set block [read_design]

# Both rectangles are held to 3:2 within 1% of the ratio, long side east-west.
set aspect    1.5
set tolerance 1.0

# ----------------------------------------------------------------------------
# Shape
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]

foreach {name box} [list Die [$block getDieArea] Core [$block getCoreArea]] {
  set width  [expr {double([$box dx]) / $dbu}]
  set height [expr {double([$box dy]) / $dbu}]
  row "$name width (um)"  [format %.2f $width]  - report
  row "$name height (um)" [format %.2f $height] - report
  if {$height <= 0} {
    fail "[string tolower $name] has no height"
    continue
  }
  set ratio [expr {$width / $height}]
  set error [expr {100.0 * abs($ratio / $aspect - 1.0)}]
  set result [expr {$error <= $tolerance ? "pass" : "FAIL"}]
  row "$name aspect, width over height" [format %.4f $ratio] "1.5 +-${tolerance}%" $result
  if {$width <= $height} {
    fail "[string tolower $name] long side runs north-south ([format %.2f $width] x [format %.2f $height] um)"
  } elseif {$result eq "FAIL"} {
    fail "[string tolower $name] aspect [format %.4f $ratio] is [format %.2f $error]% off 3:2, tolerance ${tolerance}%"
  }
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
# Fill and decaps (class CORE SPACER) are left out of the cell area. Taps and
# ties stay in, because they hold their sites like any other cell.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

set core_area [um2 [$block getCoreArea]]
set free_area [expr {$core_area - $macro_area}]

row "Die area (um2)"             [format %.1f [um2 [$block getDieArea]]] - report
row "Core area (um2)"            [format %.1f $core_area]  - report
row "Macro area (um2)"           [format %.1f $macro_area] - report
row "Standard-cell area (um2)"   [format %.1f $cell_area]  - report
if {$free_area <= 0} {
  fail "the macros cover the whole core"
} else {
  row "Utilization, cells over core less macros (%)" [format %.1f [expr {100.0 * $cell_area / $free_area}]] - report
}
row "Cells and macros over core (%)" [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] - report

finish
