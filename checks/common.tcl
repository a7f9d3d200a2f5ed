# ============================================================================
# common.tcl : loading, reporting and net walks for the layout checks
# ============================================================================

set report [open $::env(CHECK_REPORT) w]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc row {item figure limit result} {
  puts $::report [join [list row $item $figure $limit $result] \t]
  flush $::report
}

proc fail {message} {
  puts $::report "fail\t$message"
  flush $::report
}

proc finish {} {
  puts $::report end
  close $::report
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# The kit's Liberty has timing groups on output pins, as in the flow.
proc read_libraries {} {
  suppress_message STA 1212
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# CHECK_EDIT is for the negative tests only. It names a Tcl file that
# changes the database in memory after it is read, with $block at hand.
proc read_design {} {
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }
  return $block
}

proc um2 {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Flops and latches by Liberty, as odb instances. The macros, which are
# registers to the timer as well, are left out.
proc flops {} {
  set found {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The net's sinks: input pins of cells and output ports.
proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Walks
# ----------------------------------------------------------------------------
# walk QUEUE ITEM BODY runs BODY in the caller once for every item that
# passes through the caller's list QUEUE, skipping repeats. BODY grows the
# walk with lappend on QUEUE.
proc walk {queue_name item_name body} {
  upvar 1 $queue_name queue $item_name item
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    if {[dict exists $seen $item]} {
      continue
    }
    dict set seen $item 1
    uplevel 1 $body
  }
}
