# ============================================================================
# pins.tcl : pin placement by edge and interface
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint macros

set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Bus bits of a port, lowest first, or the port itself. The database keeps
# bus names with escaped brackets.
proc bits {port} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {$name eq $port} {
      return [list [$bterm getName]]
    }
    if {[regexp "^$port\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
      lappend found [list $bit [$bterm getName]]
    }
  }
  if {![llength $found]} {
    utl::error FLW 40 "no port $port"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# The routing track of a layer nearest a coordinate.
proc on_track {layer value} {
  set grid [[ord::get_db_block] findTrackGrid [$::tech findLayer $layer]]
  if {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set track [expr {round(($value * $::dbu - $origin) / double($step))}]
  return [expr {double($origin + $track * $step) / $::dbu}]
}

# Places pins in order along an edge from a start coordinate, one every
# pitch, taking the layers in turn.
proc place_edge {pins edge layers start pitch} {
  set position $start
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {double([[$::tech findLayer $layer] getWidth]) / $::dbu}]
    set along [on_track $layer $position]
    switch $edge {
      west  { set location [list 0 $along]; set size [list 0.2 $width] }
      east  { set location [list $::die_width $along]; set size [list 0.2 $width] }
      south { set location [list $along 0]; set size [list $width 0.2] }
      north { set location [list $along $::die_height]; set size [list $width 0.2] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Through bus
# ----------------------------------------------------------------------------
# pbus_in on the west edge and pbus_out on the east edge, bit for bit at the
# same height and layer, so each bit runs straight across the block. The
# bits alternate between M4 and M6 and spread over most of the edge, at a
# multiple of 0.192 um, where M4 (0.048 um) and M6 (0.064 um) tracks meet.
set bus_in  [bits pbus_in]
set bus_out [bits pbus_out]
set bus_pitch [expr {floor(($die_height - 20.0) / [llength $bus_in] / 0.192) * 0.192}]
set bus_start [expr {($die_height - $bus_pitch * ([llength $bus_in] - 1)) / 2}]

place_edge $bus_in  west $::env(PIN_LAYERS_SIDE) $bus_start $bus_pitch
place_edge $bus_out east $::env(PIN_LAYERS_SIDE) $bus_start $bus_pitch

# ----------------------------------------------------------------------------
# Descriptor port
# ----------------------------------------------------------------------------
# North edge, centred, valid and ready in the middle of the data.
set data [bits desc_data]
set descriptor [concat [lrange $data 0 51] desc_valid desc_ready [lrange $data 52 end]]
set descriptor_pitch $::env(PIN_PITCH)
set descriptor_start [expr {($die_width - $descriptor_pitch * ([llength $descriptor] - 1)) / 2}]

place_edge $descriptor north $::env(PIN_LAYERS_NORTH) $descriptor_start $descriptor_pitch

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------
# Clocks and resets in the middle, scan to the west and the ring to the
# east, a few microns apart.
set pitch   $::env(PIN_PITCH)
set spacing 2.0
set middle  [list rst_n clk ring_clk ring_rst_n]
set scan    [concat [bits scan_in] scan_en [bits scan_out]]
set ring    [concat ring_in_valid [bits ring_in_data] ring_out_valid [bits ring_out_data]]

set middle_start [expr {$die_width / 2 - $pitch * ([llength $middle] - 1) / 2}]
set scan_start   [expr {$middle_start - $spacing - $pitch * [llength $scan]}]
set ring_start   [expr {$middle_start + $pitch * [llength $middle] + $spacing}]

place_edge $middle south $::env(PIN_LAYERS_SOUTH) $middle_start $pitch
place_edge $scan   south $::env(PIN_LAYERS_SOUTH) $scan_start   $pitch
place_edge $ring   south $::env(PIN_LAYERS_SOUTH) $ring_start   $pitch

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 41 "port [$bterm getName] has no place"
  }
}

save_checkpoint
