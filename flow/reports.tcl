# ============================================================================
# reports.tcl : placed timing, stage slack and cell figures
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint place
set_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
# Worst setup slack over the D pins of the flops whose names match a
# regular expression, and the number of flops.
proc worst_setup {pattern} {
  set worst ""
  set count 0
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp $pattern $name]} {
      continue
    }
    set pin [get_pins -quiet $name/D]
    if {$pin eq ""} {
      continue
    }
    incr count
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $count]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
check_constrained

# ----------------------------------------------------------------------------
# Worst paths at SS
# ----------------------------------------------------------------------------
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $out/endpoints.rpt
report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $out/paths.rpt
report_checks -path_delay max -corner ss -unconstrained -group_path_count 1 > $out/unconstrained.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set report [open $out/summary.rpt w]

puts $report "Setup at SS with ideal clocks (ps)"
puts $report [format "  %-24s %10.1f" "WNS" [sta::worst_slack -max]]
puts $report [format "  %-24s %10.1f" "TNS" [sta::total_negative_slack -max]]
puts $report ""

# The event pipeline's registers carry their stage in the name (_s1 to _s12).
puts $report "Event pipeline, worst setup slack by capture stage"
puts $report [format "  %-8s %8s %10s" "Stage" "Flops" "Slack"]
for {set stage 1} {$stage <= 12} {incr stage} {
  lassign [worst_setup "^u_event\\..*_s${stage}(\\\[|_reg)"] slack count
  if {$count} {
    puts $report [format "  %-8s %8d %10.1f" "s$stage" $count $slack]
  }
}
puts $report ""

puts $report "Worst setup slack by unit"
puts $report [format "  %-24s %8s %10s" "Unit" "Flops" "Slack"]
foreach prefix $::env(UNIT_PREFIXES) {
  lassign [worst_setup "^[string map {. \\.} $prefix]\\."] slack count
  if {$count} {
    puts $report [format "  %-24s %8d %10.1f" $prefix $count $slack]
  }
}
puts $report ""

# Cell figures, ties apart
set cells 0
set ties 0
set area 0.0
set flavours {L 0 R 0 SL 0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name]} {
    continue
  }
  if {[string match TIE* $name]} {
    incr ties
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

puts $report "Cells"
puts $report [format "  %-24s %10d" "Standard cells" $cells]
puts $report [format "  %-24s %10d" "Tie cells" $ties]
puts $report [format "  %-24s %10.1f" "Cell area (um2)" $area]
puts $report [format "  %-24s %10.1f" "Core area (um2)" $core_area]
dict for {flavour count} $flavours {
  puts $report [format "  %-24s %10.1f" "${flavour}VT cells (%)" [expr {100.0 * $count / $cells}]]
}
close $report

puts [exec cat $out/summary.rpt]
