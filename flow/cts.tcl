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
# The platform estimates clock wires at M2-like resistance. The trunks are
# routed on M5 and above, so the tree is built for M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

clock_tree_synthesis \
  -root_buf   $::env(CTS_ROOT_BUFFER) \
  -buf_list   $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels

# ----------------------------------------------------------------------------
# Macro clock pins joined to the tree
# ----------------------------------------------------------------------------
# Each pin takes the nearest leaf net below the net that it came from, so
# that the macro is clocked like the flops beside it.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![string match *BUF* [$master getName]]} {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
        set buffered 1
      }
    }
    if {!$buffered} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  return ""
}

foreach entry $macro_clocks {
  lassign $entry iterm name
  set net [$block findNet $name]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best $net
  set best_distance ""
  foreach leaf [leaf_nets $net] {
    set point [driver_location $leaf]
    if {$point eq ""} {
      continue
    }
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 101 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName]"
}

# ----------------------------------------------------------------------------
# Scan chain order by clock leaf
# ----------------------------------------------------------------------------
# Chains stitched by location cross leaf nets of the tree at almost every
# flop, and the skew between leaves cost over 3,700 hold buffers on scan
# inputs in the first full pass. Each chain keeps its flops, which are now
# grouped by leaf net: groups follow the old order by their mean position
# and keep it inside, so the route stays about the same.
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
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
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
  utl::info FLW 103 "chain $chain: [llength $flops] flops in [dict size $groups] leaf groups"
}
close $report

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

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

repair_design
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
