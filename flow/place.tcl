# ============================================================================
# place.tcl : scan enable tree, repair and detailed placement
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint place .global
set_layers

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Buffers the loads of a net in groups of at most fanout, each buffer at the
# centre of its group, and repeats on the new buffers until one group is
# left. Groups are runs along y within columns along x. The database is
# edited directly, since insert_buffer updates timing at every call.
proc buffer_tree {net fanout cell prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set level 0
  while {[llength $loads] > $fanout} {
    set points {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
    set groups  [expr {int(ceil(double([llength $points]) / $fanout))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set height  [expr {$fanout * int(ceil(double($groups) / $columns))}]

    set inputs {}
    set index 0
    set points [lsort -integer -index 0 $points]
    for {set start 0} {$start < [llength $points]} {incr start $height} {
      set column [lsort -integer -index 1 [lrange $points $start [expr {$start + $height - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $fanout} {
        set group [lrange $column $first [expr {$first + $fanout - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]

        set name ${prefix}_${level}_$index
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block ${name}_net]
        foreach point $group {
          set iterm [lindex $point 2]
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $net
        lappend inputs [$buffer findITerm A]
        incr index
      }
    }
    utl::info FLW 80 "$prefix level $level: $index buffers"
    set loads $inputs
    incr level
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# Repair needs tens of minutes for a net of ten thousand loads, so the scan
# enable is split by location first, at the fanout limit.
set block [ord::get_db_block]
set scan_enable_net ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable_net [[$inst findITerm SE] getNet]
    break
  }
}
buffer_tree $scan_enable_net $::env(MAX_FANOUT) $::env(TREE_BUFFER) scan_enable

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# scan_en is released from its case analysis, or repair skips its tree.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 $scan_enable

# ----------------------------------------------------------------------------
# Setup repair and legal placement
# ----------------------------------------------------------------------------
# Legalizing moves cells by up to 13 um, which cost 19 ps on the heap's
# register file paths, so setup is repaired again on the legal placement.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Timing with ideal clocks
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained
report_worst_slack -max
report_tns -max

save_checkpoint
