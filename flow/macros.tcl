# ============================================================================
# macros.tcl : macro placement from the data flow
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set site_width [expr {double([[lindex [$block getRows] 0] getSpacing]) / $dbu}]
set halo    $::env(MACRO_HALO)
set band    $::env(BUS_BAND)
set channel $::env(MIN_CHANNEL)

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# The one macro of a master whose name holds the given text.
proc find_macro {master {text ""}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && ($text eq "" || [string first $text $name] >= 0)} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 30 "[llength $found] instances of $master match '$text'"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / $::dbu}]
}

proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
}

# x on the site grid, rounded away from the edge or macro that the position
# was measured from (ceil from the west, floor from the east), and y on the
# M4 track pitch (0.048 um), which keeps every macro pin on a track. The
# core edges lie on that pitch too.
proc place {inst x y orientation {snap ceil}} {
  set sites [expr {($x - $::core_x0) / $::site_width}]
  set sites [expr {$snap eq "ceil" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  set x [expr {$::core_x0 + $sites * $::site_width}]
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 31 [format "%-26s %-3s at %8.3f %8.3f" [[$inst getMaster] getName] $orientation $x $y]
}

# ----------------------------------------------------------------------------
# West column: gap/off and burst tables
# ----------------------------------------------------------------------------
# The through bus's first stage takes a band of rows along the west edge.
# The tables face east, into the generators and interpolators.
set gap_table   [find_macro fakeram_256x64 $::env(TABLE_GAP)]
set burst_table [find_macro fakeram_256x64 $::env(TABLE_BURST)]
set column_x    [expr {$core_x0 + $band + $halo}]

place $gap_table   $column_x $core_y0 MY
place $burst_table $column_x [expr {$core_y1 - [macro_height $burst_table]}] MY

# ----------------------------------------------------------------------------
# East: state macro
# ----------------------------------------------------------------------------
# Flush south, west of the second bus band, facing west into the pipeline.
# The output FIFO takes the rows above it, under the descriptor pins.
set state   [find_macro fakeram_256x128]
set state_x [expr {$core_x1 - $band - $halo - [macro_width $state]}]

place $state $state_x $core_y0 R0 floor
set state_x [expr {double([[$state getBBox] xMin]) / $dbu}]

# ----------------------------------------------------------------------------
# Length table
# ----------------------------------------------------------------------------
# Flush north, facing east towards the length interpolator. The channel
# between it and the state macro holds the output FIFO.
set length_table [find_macro fakeram_256x64 $::env(TABLE_LENGTH)]
set length_x [expr {$state_x - 2 * $halo - $::env(FIFO_CHANNEL) - [macro_width $length_table]}]

place $length_table $length_x [expr {$core_y1 - [macro_height $length_table]}] MY floor

# ----------------------------------------------------------------------------
# Register file islands
# ----------------------------------------------------------------------------
# Levels 5 to 7 of the heap stand above the south band, between the gap
# table and the state macro. Levels 6 and 7 stand back to back, so that the
# heap logic has their pins on both sides. The gap between them keeps their
# power grids apart and is too narrow for a row.
set level5 [find_macro fakeregfile_32x46]
set level6 [find_macro fakeregfile_64x64]
set level7 [find_macro fakeregfile_128x64]

set left  [expr {$column_x + [macro_width $gap_table] + $halo}]
set right [expr {$state_x - $halo}]
set used  [expr {[macro_width $level5] + [macro_width $level6] + [macro_width $level7] + $::env(PAIR_GAP) + 4 * $halo}]
set gap   [expr {($right - $left - $used) / 3.0}]
if {$gap < $channel} {
  utl::error FLW 32 [format "channels beside the register files are %.1f um, under %.1f" $gap $channel]
}

set island_y [expr {$core_y0 + $::env(SOUTH_BAND)}]
set level5_x [expr {$left + $gap + $halo}]
set level6_x [expr {$level5_x + [macro_width $level5] + 2 * $halo + $gap}]

place $level5 $level5_x $island_y MY
place $level6 $level6_x $island_y R0
place $level7 [expr {double([[$level6 getBBox] xMax]) / $dbu + $::env(PAIR_GAP)}] $island_y MY

# ----------------------------------------------------------------------------
# Legality
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 33 "[$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 34 "[$inst getName] is not placed"
  }
  set site  [expr {round($site_width * $dbu)}]
  set track [expr {round(0.048 * $dbu)}]
  if {([$box xMin] - [$core xMin]) % $site || [$box yMin] % $track} {
    utl::error FLW 36 "[$inst getName] is off the site grid or the M4 tracks"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 35 "[$inst getName] overlaps [$other getName]"
    }
  }
}

save_checkpoint
