# ============================================================================
# check_floorplan.tcl : floorplan and scan targets on a placed database
# ============================================================================

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

# A deliberate fault for the check's own negative test: MOVE_PIN names a
# port whose pin is moved, in memory only, to the middle of the west edge.
if {[info exists ::env(MOVE_PIN)]} {
  set bpin [lindex [[$block findBTerm $::env(MOVE_PIN)] getBPins] 0]
  foreach box [$bpin getBoxes] {
    odb::dbBox_destroy $box
  }
  set y [expr {([$die yMax] / 2) / 48 * 48 + 12}]
  odb::dbBox_create $bpin [$tech findLayer M4] 0 [expr {$y - 12}] 200 [expr {$y + 12}]
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc fail {message} {
  utl::warn FLW 70 $message
  incr ::failures
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Whether two boxes, each {x0 y0 x1 y1}, overlap.
proc intersects {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# The die edge that a port's pin lies on.
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

# The driver of a net, through buffers, up to a port or another cell.
proc source_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [plain [[lindex [$net getBTerms] 0] getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
      return [plain [$inst getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set width  [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$width / $height}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.01} {
  fail [format "core is %.2f x %.2f um, aspect %.3f, not %s" $width $height $aspect $::env(CORE_ASPECT)]
}
set die_width  [um [expr {[$die xMax] - [$die xMin]}]]
set die_height [um [expr {[$die yMax] - [$die yMin]}]]
if {abs($die_width / $die_height - $::env(CORE_ASPECT)) > 0.01} {
  fail [format "die is %.2f x %.2f um, aspect %.3f, not %s" $die_width $die_height [expr {$die_width / $die_height}] $::env(CORE_ASPECT)]
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {![regexp {^(TAPCELL|TIE)} [$master getName]]} {
    set cell_area [expr {$cell_area + $size}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
utl::info FLW 71 [format "core %.2f x %.2f um, utilization %.1f%%" $width $height [expr {100 * $utilization}]]

# Repair adds cells after the core is sized, within the placement density.
if {$utilization < $::env(CORE_UTILIZATION) - 0.02 || $utilization > $::env(PLACE_DENSITY) + 0.08} {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($::env(CORE_UTILIZATION) - 0.02)}] [expr {100 * ($::env(PLACE_DENSITY) + 0.08)}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each macro's orientation, the side its pins face, and the core edge it
# must stand on, by master and name.
set plan {
  fakeram_256x64     g_table[0]  MY east south
  fakeram_256x64     g_table[2]  MY east north
  fakeram_256x64     g_table[1]  MY east north
  fakeram_256x128    u_state     R0 west south
  fakeregfile_32x46  g_level[5]  MY east none
  fakeregfile_64x64  g_level[6]  R0 west none
  fakeregfile_128x64 g_level[7]  MY east none
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 7} {
  fail "[llength $macros] macros, not 7"
}

# Cells are held to the keep-outs once they stand on rows. Before detailed
# placement the rows alone keep them out.
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_heights [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}
if {!$legal} {
  utl::info FLW 75 "cells are not on rows yet, so the keep-outs are judged by the rows"
}

set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach {master text orientation facing flush} $plan {
  set found {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string first $text [plain [$inst getName]]] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] macros of $master match $text"
    continue
  }
  set inst [lindex $found 0]
  set name [plain [$inst getName]]
  set box [$inst getBBox]

  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
  }
  if {![$inst isFixed]} {
    fail "$name is not fixed"
  }

  # Pins face the side where their mean lies.
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set sum [expr {$sum + [[$iterm getBBox] xCenter]}]
      incr count
    }
  }
  set side [expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}]
  if {$side ne $facing} {
    fail "$name faces $side, not $facing"
  }

  switch $flush {
    south { if {[$box yMin] != [$core yMin]} { fail "$name is not on the south core edge" } }
    north { if {[$box yMax] != [$core yMax]} { fail "$name is not on the north core edge" } }
  }

  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }

  # Signal pins on their layer's tracks
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [$tech findLayer M4]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
    set pin_box [$iterm getBBox]
    set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {($centre - $origin) % $step} {
      fail "$name pin [[$iterm getMTerm] getName] is off the M4 tracks"
      break
    }
  }

  # Keep-out: no row and no cell within the halo
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  foreach row [$block getRows] {
    if {[intersects [corners [$row getBBox]] $keepout]} {
      fail "row [$row getName] lies within the halo of $name"
      break
    }
  }
  if {$legal} {
    foreach other [$block getInsts] {
      if {$other eq $inst || ![$other isPlaced]} {
        continue
      }
      if {[intersects [corners [$other getBBox]] $keepout] && ![[$other getMaster] isBlock]} {
        fail "[plain [$other getName]] lies within the halo of $name"
        break
      }
    }
  }
  foreach other $macros {
    if {$other ne $inst && [intersects [corners [$other getBBox]] [corners $box]]} {
      fail "$name overlaps [plain [$other getName]]"
    }
  }
}

# Rows beside macros too short for a tap
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_width [um [expr {[$row_box xMax] - [$row_box xMin]}]]
  if {$row_width < $::env(MIN_CHANNEL)} {
    fail [format "row %s is %.2f um wide" [$row getName] $row_width]
    break
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set positions {}
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    fail "$name has no pin"
    continue
  }
  switch -glob $name {
    desc_*   { set wanted north; set layers $::env(PIN_LAYERS_NORTH) }
    pbus_in* { set wanted west;  set layers $::env(PIN_LAYERS_SIDE) }
    pbus_out* { set wanted east; set layers $::env(PIN_LAYERS_SIDE) }
    default  { set wanted south; set layers $::env(PIN_LAYERS_SOUTH) }
  }
  set edge [edge_of $bterm]
  if {$edge ne $wanted} {
    fail "$name is on the $edge edge, not $wanted"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $layers} {
    fail "$name is on $layer, not on $layers"
  }
  if {[regexp {^pbus_(in|out)\[([0-9]+)\]$} $name -> direction bit]} {
    dict set positions $bit $direction [list $layer [$box yMin]]
  }
}

# Bus bits cross straight, at one height and layer on both edges.
dict for {bit sides} $positions {
  if {[dict get $sides in] ne [dict get $sides out]} {
    fail "pbus_in\[$bit\] and pbus_out\[$bit\] differ in layer or height"
    break
  }
}

# Descriptor pins centred on the north edge
set low  ""
set high ""
foreach bterm [$block getBTerms] {
  if {[string match desc_* [$bterm getName]]} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {$low eq "" || $x < $low} { set low $x }
    if {$high eq "" || $x > $high} { set high $x }
  }
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {abs(($low + $high) / 2.0 - $die_centre) > $dbu} {
  fail [format "descriptor pins are centred at %.2f um, the die at %.2f um" [um [expr {($low + $high) / 2.0}]] [um $die_centre]]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Every flop is a scan flop with its scan enable driven from scan_en,
# except the reset synchronizers, whose flops need an asynchronous reset.
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[regexp {^DFFASRHQN} $master]} {
    if {![regexp {^u_(core|ring)_reset[a-z_]*\.stage[12]_reg$} $name]} {
      fail "$name is a flop without scan"
    }
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "$name is a flop without scan ($master)"
    continue
  }
  if {[regexp {^(SDF|ICG)} $master]} {
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || [source_of $net] ne $::env(SCAN_ENABLE_PORT)} {
      fail "$name/SE is not driven from $::env(SCAN_ENABLE_PORT)"
    }
    if {[string match SDF* $master]} {
      incr scan_flops
    }
  }
}
utl::info FLW 72 "$scan_flops scan flops"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals route on M1 to M7, and M8 and M9 carry power only.
set top [$tech findLayer $::env(MAX_LAYER)]
if {$::env(MAX_LAYER) ne "M7"} {
  fail "the flow routes signals up to $::env(MAX_LAYER)"
}
if {[$block getMaxRoutingLayer] != [$top getRoutingLevel]} {
  fail "the database routes signals up to level [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top getRoutingLevel]} {
        fail "[plain [$net getName]] has wiring on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  utl::error FLW 73 "$failures floorplan or scan targets missed"
}
utl::info FLW 74 "floorplan and scan targets met"
