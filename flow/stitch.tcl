# ============================================================================
# stitch.tcl : scan chains stitched by location
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint place
set_layers

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_chains $::env(SCAN_CORE_CHAINS)
set ring_chain  $core_chains

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer placed at a point, between two nets
proc place_buffer {name master x y input output} {
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------
set ring_flops {}
foreach cell [all_registers -cells -clock ring_clk] {
  dict set ring_flops [[sta::sta_to_db_inst $cell] getName] 1
}

set core_points {}
set ring_points {}
set unchained {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master]} {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [string match ICG* $master]} {
      continue
    }
    lappend unchained [$inst getName]
    continue
  }
  lassign [location $inst] x y
  if {[dict exists $ring_flops [$inst getName]]} {
    lappend ring_points [list $x $y $inst]
  } else {
    lappend core_points [list $x $y $inst]
  }
}
utl::info FLW 90 "[llength $core_points] clk flops, [llength $ring_points] ring_clk flops, [llength $unchained] flops left off the chains"

# Only the reset synchronizer stages stay off the chains, because no scan
# flop has an asynchronous reset.
foreach name $unchained {
  if {![regexp {^u_[a-z_]*reset[a-z_]*\.stage[12]_reg} $name]} {
    utl::error FLW 91 "$name is neither a scan flop nor a reset synchronizer stage"
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The clk flops are cut into balanced stripes from west to east. Each chain
# climbs the west half of its stripe from the south edge, where the scan
# ports are, and comes back down the east half.
set chains {}
set core_points [lsort -integer -index 0 $core_points]
set total [llength $core_points]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  set stripe [lrange $core_points $first $last]
  set half [expr {[llength $stripe] / 2}]
  set up   [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  lappend chains [lmap point [concat $up $down] {lindex $point 2}]
}

# The ring_clk flops are few and lie near the south edge, so they are
# joined nearest first from the chain's scan input.
lassign [port_location "scan_in\[$ring_chain\]"] x y
set order {}
while {[llength $ring_points]} {
  set best 0
  set best_distance ""
  set index 0
  foreach point $ring_points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex $ring_points $best] x y inst
  lappend order $inst
  set ring_points [lreplace $ring_points $best $best]
}
lappend chains $order

# A chain that ends on a synchronizer's first stage would hand the
# synchronizer's input straight to a port, so the last two flops swap.
set chain 0
foreach flops $chains {
  if {[regexp {_sync\.stage1_reg} [[lindex $flops end] getName]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
    lset chains $chain $flops
    utl::info FLW 92 "chain $chain: synchronizer stage moved off the chain's end"
  }
  incr chain
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# Each SI leaves its tie for the previous flop's QN. The chains invert at
# every flop, since SDFH has no Q.
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set tied_nets {}
set chain 0
foreach flops $chains {
  set in_port  [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 93 "no scan ports for chain $chain"
  }

  lassign [port_location [$in_port getName]] x y
  set data [odb::dbNet_create $block scan_chain${chain}_in]
  place_buffer scan_input$chain $buffer_master $x $y [$in_port getNet] $data

  foreach inst $flops {
    set si [$inst findITerm SI]
    dict set tied_nets [[$si getNet] getName] 1
    $si disconnect
    $si connect $data
    set data [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low until the chains exist, and its bits may share
  # one tie net.
  set tied_net [$out_port getNet]
  $out_port disconnect
  set out_net [odb::dbNet_create $block scan_chain${chain}_out]
  $out_port connect $out_net
  if {[llength [$tied_net getBTerms]] == 0} {
    foreach iterm [$tied_net getITerms] {
      set inst [$iterm getInst]
      if {![string match TIELO* [[$inst getMaster] getName]]} {
        utl::error FLW 94 "scan_out\[$chain\] is driven by [$inst getName]"
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $tied_net
  }
  lassign [port_location [$out_port getName]] x y
  place_buffer scan_output$chain $buffer_master $x $y $data $out_net
  incr chain
}

# Scan data ties left without loads
set removed 0
foreach name [dict keys $tied_nets] {
  set net [$block findNet $name]
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 95 "$removed scan data ties removed"

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------
# scan_en is released so that the shift paths are repaired as well.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
set_case_analysis 0 $scan_enable

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
set report [open $out/chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" Chain Clock Length First Last]
set chain 0
foreach flops $chains {
  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  puts $report [format "%-6d %-9s %7d  %-40s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr chain
}
close $report
puts [exec cat $out/chains.rpt]

# ----------------------------------------------------------------------------
# Timing with ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_tns -max

write_verilog $out/$design.v
save_checkpoint
