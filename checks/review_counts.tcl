# ============================================================================
# review_counts.tcl : ring_clk flops, ring hold cells, flop and cell counts
# ============================================================================

source [file dirname [info script]]/common.tcl

read_libraries
set block [read_design]
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)

# The specification plans about 110 ring_clk flops (sections 7.2 and 9) and
# about 1,000 cells of ring hold repair (section 11). About is taken as at
# most 10% over.
set ring_flop_limit 121
set ring_hold_limit 1100

# Hold repair names its buffers hold<N>, below the parent's name if any.
set hold_pattern {(^|\.)hold[0-9]+$}

# ----------------------------------------------------------------------------
# DR-9: ring_clk flops and their hold cells
# ----------------------------------------------------------------------------
set ring_flops {}
foreach cell [all_registers -clock ring_clk -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend ring_flops $cell
  }
}
set ring_count [llength $ring_flops]

set hold_cells 0
foreach inst [$block getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_cells
  }
}

# Hold cells on a path captured by a ring_clk flop lie in the logic that
# feeds its data and scan inputs, which is walked back to registers, macros
# and ports.
set queue {}
foreach cell $ring_flops {
  set inst [sta::sta_to_db_inst $cell]
  foreach name {D SI} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
foreach inst [flops] {
  set register([$inst getName]) 1
}
set ring_hold 0
walk queue net {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [info exists register($name)]} {
      continue
    }
    if {[regexp $hold_pattern $name]} {
      incr ring_hold
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}

row "DR-9 ring_clk flops" $ring_count "<= $ring_flop_limit" [expr {$ring_count <= $ring_flop_limit ? "pass" : "FAIL"}]
row "DR-9 hold cells in all" $hold_cells - report
row "DR-9 hold cells on ring_clk paths" $ring_hold "<= $ring_hold_limit" [expr {$ring_hold <= $ring_hold_limit ? "pass" : "FAIL"}]

if {$ring_count == 0} {
  fail "no ring_clk flop found"
}
if {$ring_count > $ring_flop_limit} {
  fail "ring_clk flops $ring_count, more than the planned 110 by over 10% (limit $ring_flop_limit)"
}
if {$ring_hold > $ring_hold_limit} {
  fail "hold cells on ring_clk paths $ring_hold, more than the planned 1,000 by over 10% (limit $ring_hold_limit)"
}

# ----------------------------------------------------------------------------
# DR-12: flops and cells
# ----------------------------------------------------------------------------
set flop_count [llength [flops]]
set counts {macro 0 tie 0 tap 0 spacer 0 gate 0 cell 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    BLOCK*         { dict incr counts macro }
    CORE_TIE*      { dict incr counts tie }
    CORE_WELLTAP   { dict incr counts tap }
    CORE_SPACER    { dict incr counts spacer }
    default {
      dict incr counts cell
      if {[string match ICG* [$master getName]]} {
        dict incr counts gate
      }
    }
  }
}

row "DR-12 flops" $flop_count - report
row "DR-12 clock gates" [dict get $counts gate] - report
row "DR-12 standard cells, flops and gates included" [dict get $counts cell] - report
row "DR-12 ties" [dict get $counts tie] - report
row "DR-12 taps" [dict get $counts tap] - report
row "DR-12 fill and decaps" [dict get $counts spacer] - report
row "DR-12 macros" [dict get $counts macro] - report

if {$flop_count == 0 || [dict get $counts cell] == 0} {
  fail "no flop or standard cell found"
}

finish
