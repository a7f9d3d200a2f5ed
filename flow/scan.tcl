# ============================================================================
# scan.tcl : scan flop replacement and cell counts
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

read_lefs
read_verilog $::env(BUILD)/synth/$design.v
link_design $design
set_dont_use_cells
set_parasitics
read_constraints

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
# SDFH has the same D, CLK and QN as DFFHQN, so each plain flop is rebuilt as
# its scan twin of the same drive under the same name.
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "no net $::env(SCAN_ENABLE_PORT)"
}

# Scan data is tied low until the chains are stitched by location.
set tie_master [$db findMaster [lindex $::env(TIE_LOW) 0]]
set tie [odb::dbInst_create $block $tie_master scan_data_tie]
set scan_data [odb::dbNet_create $block scan_data_tied]
[$tie findITerm [lindex $::env(TIE_LOW) 1]] connect $scan_data

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "$master has no scan twin"
  }

  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    [$scan_inst findITerm $term] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $scan_data
  incr replaced
}
utl::info FLW 12 "$replaced flops replaced by scan flops"

# One tie cell for each load keeps nets of thousands of pins out of
# placement and repair. The stitched chains replace the scan data ties.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# repair_tie_fanout puts the ties beside loads that have no place yet.
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# ----------------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------------
# Tie cells are counted apart, since the chains remove most of them.
set cells  0
set ties   0
set area   0.0
set macros 0
set macro_area 0.0
set flops  {}
set plain  0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  set name [$master getName]
  if {[string match TIE* $name]} {
    incr ties
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match DFFHQN* $name]} {
    incr plain
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    lappend flops [$inst getName]
  }
}

set ring_flops [llength [all_registers -cells -clock ring_clk]]

set report [open $out/counts.rpt w]
puts $report [format "%-28s %10s" "Item" "Count"]
puts $report [format "%-28s %10d" "Standard cells" $cells]
puts $report [format "%-28s %10.1f" "Standard cell area (um2)" $area]
puts $report [format "%-28s %10d" "Tie cells" $ties]
puts $report [format "%-28s %10d" "Macros" $macros]
puts $report [format "%-28s %10.1f" "Macro area (um2)" $macro_area]
puts $report [format "%-28s %10d" "Flops" [llength $flops]]
puts $report [format "%-28s %10d" "Flops without scan" $plain]
puts $report [format "%-28s %10d" "Flops on ring_clk" $ring_flops]
foreach prefix $::env(UNIT_PREFIXES) {
  set count [llength [lsearch -all -glob $flops $prefix.*]]
  puts $report [format "%-28s %10d" "Flops in $prefix" $count]
}
dict for {flavour count} $flavours {
  puts $report [format "%-28s %10.1f" "Cells in ${flavour}VT (%)" [expr {100.0 * $count / $cells}]]
}
close $report
puts [exec cat $out/counts.rpt]

if {$plain} {
  utl::error FLW 13 "$plain flops have no scan"
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
write_verilog $out/$design.v
save_checkpoint
