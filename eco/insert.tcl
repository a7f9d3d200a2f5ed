# ============================================================================
# insert.tcl : Change A logic copied into the routed release
# ============================================================================

source $::env(FLOW_DIR)/load.tcl
source [file dirname [info script]]/common.tcl
package require json

read_db $::env(CHANGE_A_BASE)/recover/$design.odb
set_dont_use_cells
set_parasitics
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set registers $::env(BUILD)/registers

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Instance names of the netlist as the database holds them
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc boundary_master {master} {
  expr {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]}
}

# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------
set file [open $registers/patched.json]
set netlist [dict get [json::json2dict [read $file]] modules $design]
close $file
set cells [dict get $netlist cells]

# Driver of each bit: a cell's output pin or an input port
set drivers {}
dict for {name cell} $cells {
  dict for {pin bits} [dict get $cell connections] {
    if {[dict get $cell port_directions $pin] ne "output"} continue
    set index 0
    foreach bit $bits {
      dict set drivers $bit [list cell $name $pin $index [llength $bits]]
      incr index
    }
  }
}
dict for {name port} [dict get $netlist ports] {
  if {[dict get $port direction] ne "input"} continue
  set index 0
  foreach bit [dict get $port bits] {
    dict set drivers $bit [list port $name "" $index [llength [dict get $port bits]]]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Changed and new registers
# ----------------------------------------------------------------------------
# New registers take their clock from the tree below, so only their other
# pins are driven from a cone.
set endpoints {}
set new_registers {}
set file [open $registers/registers.rpt]
foreach line [split [read $file] \n] {
  if {[llength $line] != 4 || [lindex $line 0] eq "Instance"} continue
  lassign $line name kind pin change
  if {$change eq "removed" || $kind eq "port" || ($change eq "new" && $kind ne "register")} {
    utl::error FLW 601 "$name/$pin: a $change $kind is not handled"
  }
  if {$change eq "new" && $name ni $new_registers} {
    lappend new_registers $name
  }
  if {$pin eq "CLK"} {
    if {$change ne "new"} {
      utl::error FLW 602 "$name: a changed clock is not handled"
    }
    continue
  }
  lappend endpoints [list $name $pin]
}
close $file
utl::info FLW 603 "[llength $endpoints] pins to drive anew, [llength $new_registers] new registers"

# ----------------------------------------------------------------------------
# Fan-in cones
# ----------------------------------------------------------------------------
# Each cone runs back from its pin through combinational cells and stops
# at a register, clock gate, macro or port, whose names match those of the
# database.
set copied {}
set inputs {}
set pending {}
foreach endpoint $endpoints {
  lassign $endpoint name pin
  set bits [dict get $cells $name connections $pin]
  if {[llength $bits] != 1} {
    utl::error FLW 604 "$name/$pin has [llength $bits] bits"
  }
  lappend pending [lindex $bits 0]
}
set seen {}
while {[llength $pending]} {
  set bit [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $seen $bit]} continue
  dict set seen $bit 1
  if {![dict exists $drivers $bit]} {
    utl::error FLW 605 "bit $bit of the patched netlist has no driver"
  }
  lassign [dict get $drivers $bit] kind name
  if {$kind eq "port"} {
    dict set inputs $bit 1
    continue
  }
  set type [dict get $cells $name type]
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    utl::error FLW 606 "no master $type for $name"
  }
  if {[boundary_master $master]} {
    dict set inputs $bit 1
    continue
  }
  dict set copied $name 1
  dict for {pin bits} [dict get $cells $name connections] {
    if {[dict get $cells $name port_directions $pin] eq "input"} {
      lappend pending {*}$bits
    }
  }
}
utl::info FLW 607 "[dict size $copied] cells in the cones, [dict size $inputs] cone inputs"

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# Each takes the scan twin of its flop, as in scan replacement, and its
# own name.
set added {}
set created {}
foreach name $new_registers {
  set type [dict get $cells $name type]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $type -> drive flavour]} {
    utl::error FLW 608 "$name is a $type, which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set created $name $inst
  lappend added [list [$inst getName] [$master getName] register]
}

# ----------------------------------------------------------------------------
# Nets of the copy
# ----------------------------------------------------------------------------
# A bit driven inside a cone gets a new net. A cone input takes the
# database net on the same pin of the same register, macro or port.
set nets {}
set net_index 0
set touched {}

proc new_net {unit} {
  set name $unit.change_a_net$::net_index
  incr ::net_index
  return [odb::dbNet_create $::block $name]
}

proc input_net {bit} {
  lassign [dict get $::drivers $bit] kind name pin index width
  if {$kind eq "port"} {
    set term [expr {$width > 1 ? "$name\[$index\]" : $name}]
    set bterm [$::block findBTerm $term]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 609 "no port $term in the database"
    }
    return [$bterm getNet]
  }
  if {[dict exists $::created $name]} {
    set inst [dict get $::created $name]
  } else {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 610 "no instance $name in the database"
  }
  set term [expr {$width > 1 ? "$pin\[$index\]" : $pin}]
  set iterm [$inst findITerm $term]
  if {$iterm eq "NULL"} {
    utl::error FLW 611 "no pin $term on $name"
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net [unit_of $name]]
  }
  return [$iterm getNet]
}

proc bit_net {bit} {
  if {![dict exists $::nets $bit]} {
    if {[dict exists $::inputs $bit]} {
      set net [input_net $bit]
      dict set ::touched [$net getName] 1
    } else {
      lassign [dict get $::drivers $bit] kind name
      set net [new_net [unit_of $name]]
    }
    dict set ::nets $bit $net
  }
  return [dict get $::nets $bit]
}

# ----------------------------------------------------------------------------
# Cone cells
# ----------------------------------------------------------------------------
set cell_index 0
set copies {}
foreach name [lsort -dictionary [dict keys $copied]] {
  set cell [dict get $cells $name]
  set master [$db findMaster [dict get $cell type]]
  set inst [odb::dbInst_create $block $master [unit_of $name].change_a_$cell_index]
  incr cell_index
  dict set copies $name $inst
  lappend added [list [$inst getName] [$master getName] $name]
  dict for {pin bits} [dict get $cell connections] {
    if {[llength $bits] != 1} {
      utl::error FLW 612 "$name/$pin has [llength $bits] bits"
    }
    set bit [lindex $bits 0]
    if {![string is integer $bit]} {
      utl::error FLW 613 "$name/$pin is tied to $bit"
    }
    if {[dict get $cell port_directions $pin] eq "output" && ![dict exists $seen $bit]} continue
    [$inst findITerm $pin] connect [bit_net $bit]
  }
}

# ----------------------------------------------------------------------------
# Pins driven anew
# ----------------------------------------------------------------------------
set released {}
foreach endpoint $endpoints {
  lassign $endpoint name pin
  if {[dict exists $created $name]} {
    set inst [dict get $created $name]
  } else {
    set inst [$block findInst [db_name $name]]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend released $old
  }
  $iterm connect [bit_net [lindex [dict get $cells $name connections $pin] 0]]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Release gates left without loads go, back to the registers, macros and
# ports that fed them. Registers stay even when nothing reads them. Nets
# are held by name, since a destroyed net's handle must not be used again.
set removed {}
set pending [lmap net $released {$net getName}]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [$net isSpecial] || [load_count $net] > 0} continue
  set source [driver $net]
  if {$source eq ""} {
    if {![llength [$net getBTerms]] && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
    continue
  }
  set inst [$source getInst]
  if {[boundary_master [$inst getMaster]]} continue
  set fanin {}
  set outputs {}
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend fanin [[$iterm getNet] getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
      incr used [load_count [$iterm getNet]]
    }
  }
  if {$used} continue
  lappend removed [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    odb::dbNet_destroy $output
  }
  foreach name $fanin {
    dict set touched $name 1
    lappend pending $name
  }
}
utl::info FLW 614 "[llength $added] cells added, [llength $removed] dead cells removed"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts near its loads, at the mean of the cells that it
# drives, counted twice, and of those that drive it, with new cells at
# their last estimate. The legalizer then takes the nearest free sites.
# Release cells are locked meanwhile, so that none of them moves.
set new_insts [concat [dict values $created] [dict values $copies]]
set is_new {}
foreach inst $new_insts {
  dict set is_new [$inst getName] 1
}
set core [$block getCoreArea]
set position {}

proc neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set output [$iterm isOutputSignal]
    set weight [expr {$output ? 2 : 1}]
    set found {}
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$other isOutputSignal] == $output} continue
      if {[dict exists $::is_new [$cell getName]]} {
        if {[dict exists $::position [$cell getName]]} {
          lappend found [dict get $::position [$cell getName]]
        }
      } else {
        lappend found [centre $cell]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach point $found {
      lappend points {*}[lrepeat $weight $point]
    }
  }
  return $points
}

for {set pass 0} {$pass < 20} {incr pass} {
  foreach inst $new_insts {
    set points [neighbours $inst]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position [$inst getName] [list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]]
  }
}

foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    utl::error FLW 615 "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set release {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]]} {
    dict set release [$inst getName] 1
  }
}
legalize $release

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# New registers join the nearest leaf buffer of the ungated clk tree that
# has room for another sink. Leaves below a clock gate, on ring_clk or on
# a macro are left out.
proc clock_source {net} {
  while {1} {
    if {[dict exists $::sources [$net getName]]} {
      return [dict get $::sources [$net getName]]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set inst [$source getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set sources {}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkleaf_buffer_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  dict set sources [$input getName] [clock_source $input]
  if {[dict get $sources [$input getName]] ne "clk"} continue
  set output [[$inst findITerm Y] getNet]
  set sinks [expr {[llength [$output getITerms]] - 1}]
  lappend leaves [list $inst $output $sinks]
}
utl::info FLW 616 "[llength $leaves] leaf buffers on the ungated clk tree"

set leaf_size $::env(CTS_LEAF_SIZE)
set clocked {}
foreach name $new_registers {
  set inst [dict get $created $name]
  set clock_bit [lindex [dict get $cells $name connections CLK] 0]
  lassign [dict get $drivers $clock_bit] kind source
  if {$kind ne "port" || $source ne "clk"} {
    utl::error FLW 617 "$name is clocked by $source, not by the clk port"
  }
  lassign [centre $inst] x y
  set best ""
  set best_distance ""
  set index 0
  foreach leaf $leaves {
    lassign $leaf buffer output sinks
    if {$sinks < $leaf_size} {
      lassign [centre $buffer] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    incr index
  }
  if {$best eq ""} {
    utl::error FLW 618 "no clk leaf buffer has room for $name"
  }
  lassign [lindex $leaves $best] buffer output sinks
  [$inst findITerm CLK] connect $output
  lset leaves $best 2 [expr {$sinks + 1}]
  dict set touched [$output getName] 1
  dict set clocked $name [list [$buffer getName] [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# The chains are traced from their input buffers, as the tree stage does,
# through the buffers and the hold cells that repair put on the way. Each
# entry is a flop and the net on its scan input.
proc trace_chain {chain} {
  set stop [[$::block findInst scan_output$chain] findITerm A]
  set net [[[$::block findInst scan_input$chain] findITerm Y] getNet]
  set flops {}
  while {1} {
    set pending [list $net]
    set next ""
    while {[llength $pending] && $next eq ""} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$iterm eq $stop} {
          return $flops
        }
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
          set next $iterm
          break
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      utl::error FLW 619 "chain $chain ends after [llength $flops] flops without its output buffer"
    }
    lappend flops [list [$next getInst] $net]
    set net [[[$next getInst] findITerm QN] getNet]
  }
}

# Each new register goes between two neighbours of a clk chain. The flop
# before it should share its leaf net, since the link into the new flop
# is a release net, which takes no hold cell. Sharing with the flop after
# it counts next, and among equals the link that grows least is taken.
# Links next to a synchronizer stage are left alone.
set core_chains $::env(SCAN_CORE_CHAINS)
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [trace_chain $chain]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set stitched {}
foreach name $new_registers {
  set inst [dict get $created $name]
  set leaf [[$inst findITerm CLK] getNet]
  set best ""
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set flops [lindex $chains $chain]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      set before [lindex $flops [expr {$index - 1}] 0]
      set after  [lindex $flops $index 0]
      if {[regexp {_sync\.stage|reset[a-z_]*\.stage} "[$before getName] [$after getName]"]} continue
      set shared [expr {2 * ([[$before findITerm CLK] getNet] eq $leaf) + ([[$after findITerm CLK] getNet] eq $leaf)}]
      set detour [expr {[distance $before $inst] + [distance $inst $after] - [distance $before $after]}]
      set score [list [expr {3 - $shared}] $detour]
      if {$best eq "" || [lindex $score 0] < [lindex $best 0 0]
          || ([lindex $score 0] == [lindex $best 0 0] && $detour < [lindex $best 0 1])} {
        set best [list $score $chain $index]
      }
    }
  }
  lassign $best score chain index
  lassign [lindex $chains $chain $index] after data
  set before [lindex $chains $chain [expr {$index - 1}] 0]

  # The new flop takes the scan data of the flop after it, which takes
  # the new flop's QN, and its scan enable comes from the same branch.
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [new_net [unit_of $name]]
    [$inst findITerm QN] connect $output
  }
  set si [$after findITerm SI]
  $si disconnect
  [$inst findITerm SI] connect $data
  $si connect $output
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  dict set touched [$data getName] 1
  dict set touched [[[$after findITerm SE] getNet] getName] 1

  set flops [lindex $chains $chain]
  lset flops $index 1 $output
  set flops [linsert $flops $index [list $inst $data]]
  lset chains $chain $flops
  dict set stitched $name [list $chain [$before getName] [$after getName] [lindex $score 0]]
}

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------
# The chains are traced again from the database, in the tree stage's
# format, so that the scan shift check can hold the netlist against it.
set report [open $out/chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" Chain Clock Length First Last]
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set flops [trace_chain $chain]
  set clock [expr {$chain == $core_chains ? "ring_clk" : "clk"}]
  puts $report [format "%-6d %-9s %7d  %-40s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0 0] getName] [[lindex $flops end 0] getName]]
  if {$chain < $core_chains} {
    set index 0
    foreach entry $flops {
      set flop [[lindex $entry 0] getName]
      foreach {name place} $stitched {
        if {[db_name $name] eq $flop} {
          dict set stitched $name [linsert $place 1 $index]
        }
      }
      incr index
    }
  }
}
close $report
puts [exec cat $out/chains.rpt]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set report [open $out/cells.rpt w]
puts $report "Cells added"
puts $report [format "%-34s %-26s %s" Cell Master Source]
foreach entry $added {
  puts $report [format "%-34s %-26s %s" {*}$entry]
}
puts $report "\nCells removed"
puts $report [format "%-34s %s" Cell Master]
foreach entry $removed {
  puts $report [format "%-34s %s" {*}$entry]
}
close $report

set report [open $out/registers.rpt w]
puts $report [format "%-40s %-22s %8s %6s %9s  %-40s %s" Register "Leaf buffer" "Leaf um" Chain Position Before After]
foreach name $new_registers {
  lassign [dict get $clocked $name] buffer reach
  lassign [dict get $stitched $name] chain index before after
  puts $report [format "%-40s %-22s %8.1f %6d %9d  %-40s %s" $name $buffer $reach $chain $index $before $after]
}
close $report
puts [exec cat $out/registers.rpt]

set report [open $out/nets.rpt w]
puts $report "Nets whose pins changed"
foreach name [lsort -dictionary [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} {
    puts $report $name
  }
}
close $report

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_verilog $out/$design.v
save_checkpoint
