# ============================================================================
# cts.tcl : clock trees, macro clock pins and timing repair
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint stitch
set_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well ahead of
# the flops around them. Their clock pins leave the net for the build and
# join the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 100 "[llength $macro_clocks] macro clock pins held out of the tree"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf   $::env(CTS_ROOT_BUFFER) \
  -buf_list   $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels

# ----------------------------------------------------------------------------
# Branches beyond a macro
# ----------------------------------------------------------------------------
# The tree builder places its branch buffers on its own grid and does not
# see the macros. In R8 the east band of the through bus hung on one branch
# buffer west of the state RAM, whose net crossed the RAM and ran 46 um down
# the band (249 ps of slew routed, against 92 ps estimated), and the band's
# registers came 80 ps after the mean. A tree buffer whose loads all lie
# beyond one macro and spread over more than CTS_BRANCH_SPAN therefore hands
# them to a new buffer of its own kind in their middle, and hangs itself on
# the net that feeds its parent. The path keeps its number of buffers, and
# the wire across the macro carries a single load.
set dbu [$block getDbUnitsPerMicron]
set branch_span [expr {round($::env(CTS_BRANCH_SPAN) * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A buffer placed at a point, between two nets
proc clock_buffer {name master x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Whether all points lie on one side of a macro whose box the straight
# wire from (x, y) would cross, with (x, y) on the other side or over it
proc beyond_macro {x y points boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach side {east west north south} {
      set across 1
      foreach point $points {
        lassign $point px py
        switch $side {
          east  { set across [expr {$x < $x1 && $px > $x1 && $y > $y0 && $y < $y1 && $py > $y0 && $py < $y1}] }
          west  { set across [expr {$x > $x0 && $px < $x0 && $y > $y0 && $y < $y1 && $py > $y0 && $py < $y1}] }
          north { set across [expr {$y < $y1 && $py > $y1 && $x > $x0 && $x < $x1 && $px > $x0 && $px < $x1}] }
          south { set across [expr {$y > $y0 && $py < $y0 && $x > $x0 && $x < $x1 && $px > $x0 && $px < $x1}] }
        }
        if {!$across} {
          break
        }
      }
      if {$across} {
        return 1
      }
    }
  }
  return 0
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {$driver eq "" || ![llength $points]} {
    continue
  }
  set inst [$driver getInst]
  if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  if {$x1 - $x0 + $y1 - $y0 <= $branch_span} {
    continue
  }
  lassign [lrange [$driver getAvgXY] 1 2] x y
  if {![beyond_macro $x $y $points $macro_boxes]} {
    continue
  }
  set to_x [expr {($x0 + $x1) / 2}]
  set to_y [expr {($y0 + $y1) / 2}]
  set above ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    set parent [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$parent getMaster] getName]]} {
      set above [[$parent findITerm A] getNet]
    }
  }
  if {$above eq "" || $above eq "NULL"} {
    $inst setLocation $to_x $to_y
    utl::info FLW 106 [format "%s moved to (%.1f, %.1f), by its %d loads beyond a macro" \
      [$inst getName] [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}] [llength $points]]
  } else {
    set far [odb::dbNet_create $block clkbranch_$moved]
    $far setSigType CLOCK
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
    clock_buffer clkbranch_buffer_$moved [$inst getMaster] $to_x $to_y $net $far
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $far
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect $above
    utl::info FLW 106 [format "%s hangs on %s and drives clkbranch_buffer_%d at (%.1f, %.1f), by its %d loads beyond a macro" \
      [$inst getName] [$above getName] $moved [expr {$to_x / double($dbu)}] [expr {$to_y / double($dbu)}] [llength $points]]
  }
  incr moved
}
utl::info FLW 107 "$moved tree buffers moved beyond macros"

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------
# The tree builder clusters the sinks only of nets with 200 registers or
# more, so the trees below most clock gates end in branch buffers that reach
# registers up to 70 um away. Routed, such stubs gave up to 227 ps of clock
# slew. Every register therefore takes a leaf buffer of its own cluster, cut
# by halves until it is small and short enough. All registers gain the same
# stage, so the tree's balance holds.
set leaf_master [$db findMaster $::env(CTS_LEAF_BUFFER)]
set leaf_size   $::env(CTS_LEAF_SIZE)
set leaf_span   [expr {round($::env(CTS_LEAF_SPAN) * $dbu)}]

proc clusters {points size span} {
  set pending [list $points]
  set found {}
  while {[llength $pending]} {
    set points [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && $width + $height <= $span} {
      lappend found $points
      continue
    }
    set points [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
    set half [expr {[llength $points] / 2}]
    lappend pending [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]
  }
  return $found
}

set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      dict lappend sinks [$iterm getNet] [list $x $y $iterm]
    }
  }
}

set leaves 0
set leaf_parents {}
dict for {net points} $sinks {
  foreach cluster [clusters $points $leaf_size $leaf_span] {
    set xs [lmap point $cluster {lindex $point 0}]
    set ys [lmap point $cluster {lindex $point 1}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    set leaf [odb::dbNet_create $block clkleaf_$leaves]
    $leaf setSigType CLOCK
    clock_buffer clkleaf_buffer_$leaves $leaf_master $x $y $net $leaf
    foreach point $cluster {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaves
  }
  dict set leaf_parents [$net getName] 1
}
utl::info FLW 104 "$leaves leaf buffers below [dict size $leaf_parents] tree nets"

# ----------------------------------------------------------------------------
# Macro clock pins joined to the tree
# ----------------------------------------------------------------------------
# Each macro takes a leaf buffer of its own on the nearest net that feeds
# leaf buffers below the net that it came from, so that it is clocked at
# the registers' depth. A gate that clocks macros only has no such net, and
# its macros hang on the gate's output through the same buffer.
set macro_master [$db findMaster $::env(CTS_MACRO_BUFFER)]

proc parent_nets {net parents} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $parents [$net getName]]} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match *BUF* [[$inst getMaster] getName]] || [string match clkleaf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $found
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return ""
}

set index 0
foreach entry $macro_clocks {
  lassign $entry iterm name
  set net [$block findNet $name]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best $net
  set best_distance ""
  foreach parent [parent_nets $net $leaf_parents] {
    set point [driver_location $parent]
    if {$point eq ""} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $parent
      set best_distance $distance
    }
  }
  set leaf [odb::dbNet_create $block clkleaf_macro_$index]
  $leaf setSigType CLOCK
  clock_buffer clkleaf_macro_buffer_$index $macro_master $x $y $best $leaf
  $iterm connect $leaf
  utl::info FLW 101 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
  incr index
}

# ----------------------------------------------------------------------------
# Scan chain order by clock leaf
# ----------------------------------------------------------------------------
# Chains stitched by location cross leaf nets of the tree at almost every
# flop, and the skew between leaves cost over 3,700 hold buffers on scan
# inputs in the first full pass. Each chain keeps its flops, which are now
# grouped by the tree net above their leaf buffers, whose leaves arrive
# within a few ps of each other. Groups follow the old order by their mean
# position and keep it inside, so the route stays about the same.
# The next scan input or the chain's output buffer from a net, through any
# buffers that repair put in between
proc scan_load {net output_pin} {
  set pending [list $net]
  set buffers {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$iterm eq $output_pin} {
        return [list $iterm $buffers]
      }
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
        return [list $iterm $buffers]
      }
      if {[$iterm isInputSignal] && [string match BUF* $master] && [lsearch -exact $buffers $inst] < 0} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  utl::error FLW 102 "no scan input or chain end after [$net getName]"
}

proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkleaf_* [[$iterm getInst] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

set report [open $out/chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" Chain Clock Length First Last]
for {set chain 0} {$chain <= $::env(SCAN_CORE_CHAINS)} {incr chain} {
  set output_buffer [$block findInst scan_output$chain]
  set output_pin [$output_buffer findITerm A]
  set net [[[$block findInst scan_input$chain] findITerm Y] getNet]
  set chain_input $net
  set flops {}
  set path_buffers {}
  while {1} {
    lassign [scan_load $net $output_pin] iterm buffers
    lappend path_buffers {*}$buffers
    if {$iterm eq $output_pin} {
      break
    }
    lappend flops [$iterm getInst]
    set net [[[$iterm getInst] findITerm QN] getNet]
  }

  set groups {}
  set index 0
  foreach inst $flops {
    dict lappend groups [clock_group $inst] [list $index $inst]
    incr index
  }
  set order {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend order [list $mean [lmap member $members {lindex $member 1}]]
  }
  set flops {}
  foreach group [lsort -real -index 0 $order] {
    lappend flops {*}[lindex $group 1]
  }
  if {[regexp {_sync\.stage1_reg} [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }

  set data $chain_input
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $data
    set data [[$inst findITerm QN] getNet]
  }
  $output_pin disconnect
  $output_pin connect $data

  # Buffers left without loads by the new order
  set removed 1
  while {$removed} {
    set removed 0
    set kept {}
    foreach inst $path_buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
      } else {
        lappend kept $inst
      }
    }
    set path_buffers $kept
  }

  set clock [expr {$chain == $::env(SCAN_CORE_CHAINS) ? "ring_clk" : "clk"}]
  puts $report [format "%-6d %-9s %7d  %-40s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  utl::info FLW 103 "chain $chain: [llength $flops] flops in [dict size $groups] clock groups"
}
close $report

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf groups balanced at SS
# ----------------------------------------------------------------------------
# The trees below the gates and the register tree are balanced only coarsely
# by the tree builder, and clk registers spread over 90 ps at SS. The leaf
# buffers under each tree net are delayed as a group, by whole buffers in
# front of them, up to the arrival that a quarter of the registers reach.
# Late groups stay as they are. Clock gates keep their place in the tree,
# since their registers are balanced through their own leaves.
set delay_master [$db findMaster $::env(CTS_LEAF_BUFFER)]
set macro_masters [lmap entry $macro_clocks {[[[lindex $entry 0] getInst] getMaster] getName}]

proc group_arrivals {parents skip} {
  set latencies [::clock_arrival::latencies $skip]
  set arrival {}
  dict for {pin corners} [dict get $latencies clk] {
    dict set arrival [sta::sta_to_db_inst [$pin instance]] [dict get $corners ss]
  }
  set found {}
  foreach parent $parents {
    set times {}
    foreach iterm [$parent getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkleaf_buffer_* [$inst getName]]} {
        continue
      }
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[dict exists $arrival [$load getInst]]} {
          lappend times [dict get $arrival [$load getInst]]
        }
      }
    }
    if {[llength $times]} {
      lappend found [list $parent [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}] [llength $times]]
    }
  }
  return $found
}

set parents [lmap name [dict keys $leaf_parents] {$block findNet $name}]
set delays 0
for {set round 0} {$round < 2} {incr round} {
  set groups [group_arrivals $parents $macro_masters]
  set total [tcl::mathop::+ {*}[lmap group $groups {lindex $group 2}]]
  set count 0
  foreach group [lsort -real -decreasing -index 1 $groups] {
    incr count [lindex $group 2]
    if {$count >= $total / 4} {
      set target [lindex $group 1]
      break
    }
  }
  set added 0
  foreach group $groups {
    lassign $group parent arrival
    set stages [expr {int(($target - $arrival) / $::env(CTS_DELAY_STEP) + 0.5)}]
    if {$stages < 1} {
      continue
    }
    set loads [lmap iterm [$parent getITerms] {
      expr {[$iterm isInputSignal] && [string match clkleaf_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    lassign [driver_location $parent] x y
    set net $parent
    for {set stage 0} {$stage < $stages} {incr stage} {
      set next [odb::dbNet_create $block clkdelay_$delays]
      $next setSigType CLOCK
      clock_buffer clkdelay_buffer_$delays $delay_master $x $y $net $next
      set net $next
      incr delays
      incr added
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
    lset parents [lsearch -exact $parents $parent] $net
  }
  utl::info FLW 105 [format "balance round %d: target %.1f ps, %d delay buffers" $round $target $added]
  estimate_parasitics -placement
}

report_clock_skew
report_clock_latency

# ----------------------------------------------------------------------------
# Timing repair at SS and FF
# ----------------------------------------------------------------------------
# scan_en is released so that the shift paths get hold repair. The HB delay
# cells are freed for hold only, because ring_clk carries 300 ps of hold
# uncertainty.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable

# Routed data nets came out up to 17% over their estimated slew, so repair
# keeps a margin below Liberty's limit.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

estimate_parasitics -placement
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
# Repair stops with misses left on the ring's deep paths, so it runs again
# while it still gains.
for {set round 0} {$round < 4 && [sta::worst_slack -min] < 0} {incr round} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

set_case_analysis 0 $scan_enable

# ----------------------------------------------------------------------------
# Timing with the tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

save_checkpoint
