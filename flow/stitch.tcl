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
# The scan ports sit together on the south edge. The clk flops are cut into
# wedges of equal count around the ports' centre, from west to east in the
# order of the ports. Each chain runs out along the west half of its wedge
# and back along the east half, so that its head and tail lie near its ports
# and no long wire or weak QN has to reach them.
set centre_x 0
set centre_y 0
set ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} {
    lassign [port_location [$bterm getName]] x y
    set centre_x [expr {$centre_x + $x}]
    set centre_y [expr {$centre_y + $y}]
    incr ports
  }
}
set centre_x [expr {$centre_x / $ports}]
set centre_y [expr {$centre_y / $ports}]

proc polar {points x0 y0} {
  lmap point $points {
    lassign $point x y inst
    list [expr {atan2($y - $y0, $x - $x0)}] [expr {hypot($x - $x0, $y - $y0)}] $inst
  }
}

proc out_and_back {points} {
  set points [lsort -real -decreasing -index 0 $points]
  set half [expr {[llength $points] / 2}]
  set out  [lsort -real -increasing -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set back [lsort -real -decreasing -index 1 [lrange $points $half end]]
  return [lmap point [concat $out $back] {lindex $point 2}]
}

set chains {}
set core_points [lsort -real -decreasing -index 0 [polar $core_points $centre_x $centre_y]]
set total [llength $core_points]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last  [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [out_and_back [lrange $core_points $first $last]]
}

# The ring_clk flops are few and lie near the south edge, so they make one
# wedge of their own.
lappend chains [out_and_back [polar $ring_points $centre_x $centre_y]]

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
