# ============================================================================
# sta_event.tcl : pre-placement timing of tge_event by stage
# ============================================================================
# Usage: sta -no_splash -exit tests/event/sta_event.tcl   (OUT_DIR set by run)

set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_verilog $out_dir/tge_event.netlist.v
link_design tge_event

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Liberty time unit is 1 ps.
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
# The fakeram views are typical-only, so they carry 10% instead of 5%.
set_timing_derate -late 1.05
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# ----------------------------------------------------------------------------
# Neighbouring units
# ----------------------------------------------------------------------------
# Every input comes from a register of the heap, the control unit or the
# ring crossing, and every output goes to a register there. A third of the
# period is given to the neighbour on either side.
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay 300 -clock clk $inputs
set_output_delay 300 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 2.0 [all_outputs]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Stage table
# ----------------------------------------------------------------------------
# Every data register of stage N is clocked by its own gate u_gate_sN and is
# loaded at the end of cycle N-1, so it ends a path of stage N-1. Flag
# registers share one gate and are sorted by their _sN suffix. Macro inputs
# end stage 1 (state read), 3 (table reads) or 12 (state write).
set logic_slacks {}

proc slack_to {pins {from {}}} {
  if {[llength $pins] == 0} {
    return "none"
  }
  if {[llength $from] > 0} {
    set paths [find_timing_paths -from $from -to $pins -path_delay max]
  } else {
    set paths [find_timing_paths -to $pins -path_delay max]
  }
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

proc lower {first second} {
  if {![string is double $first]} {
    return $first
  }
  if {![string is double $second]} {
    return $second
  }
  return [tcl::mathfunc::min $first $second]
}

proc clock_source {cell} {
  set clock_pin [get_pins -of_objects $cell -filter "direction == input && name == CLK"]
  set net [get_nets -of_objects $clock_pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 0} {
    return "clk"
  }
  return [get_full_name [get_cells -of_objects $driver]]
}

array set endpoints {}
array set startpoints {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ DFF*"] {
  set name [get_full_name $cell]
  set source [clock_source $cell]
  set group "other"
  if {[regexp {u_gate_s([0-9]+)\.} $source match stage]} {
    set group [expr {$stage - 1}]
  } elseif {[regexp {u_gate_flags} $source]} {
    if {[regexp {_s([0-9]+)} $name match stage]} {
      set group [expr {$stage - 1}]
    } else {
      set group "flags"
    }
  } elseif {[regexp {u_taus} $source]} {
    set group "generators"
  } elseif {[regexp {u_gate_access} $source] || [regexp {^access} $name]} {
    set group "access"
  } elseif {$source eq "clk"} {
    set group "free-running"
  }
  lappend endpoints($group) [get_pins -of_objects $cell -filter "name == D"]
  if {[string is integer $group]} {
    lappend startpoints([expr {$group + 1}]) $cell
  }
}

set internal [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]]

set state_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] -filter "direction == input"]
set table_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] -filter "direction == input"]

set report [open $out_dir/stage_slack.txt w]
puts $report [format "%-6s %-44s %10s %7s" "Stage" "Endpoints" "Slack (ps)" "Flops"]
puts $report [format "%-6s %-44s %10s" 1 "state macro inputs (from ports)" [slack_to $state_inputs [all_inputs]]]
puts $report [format "%-6s %-44s %10s %7d" 1 "registers _s2" [slack_to $endpoints(1)] [llength $endpoints(1)]]
foreach stage {2 3 4 5 6 7 8 9 10 11} {
  set next [expr {$stage + 1}]
  if {![info exists endpoints($stage)]} {
    set endpoints($stage) {}
  }
  set slack [slack_to $endpoints($stage) $internal]
  set stage_slack $slack
  puts $report [format "%-6s %-44s %10s %7d" $stage "registers _s$next" $slack [llength $endpoints($stage)]]
  if {[llength $endpoints($stage)] > 0} {
    report_checks -from $internal -to $endpoints($stage) -path_delay max -fields {fanout} -digits 1 > $out_dir/path_stage$stage.txt
  }
  if {$stage == 3} {
    set slack [slack_to $table_inputs $internal]
    puts $report [format "%-6s %-44s %10s" $stage "table macro inputs" $slack]
    set stage_slack [lower $stage_slack $slack]
    set slack [slack_to $endpoints(generators) $internal]
    puts $report [format "%-6s %-44s %10s %7d" $stage "generator registers" $slack [llength $endpoints(generators)]]
    set stage_slack [lower $stage_slack $slack]
  }
  if {$stage != 2 && $stage != 4} {
    lappend logic_slacks $stage_slack
  }
}
puts $report [format "%-6s %-44s %10s" 12 "state macro inputs (from _s12)" [slack_to $state_inputs $startpoints(12)]]
foreach group {flags access free-running other} {
  if {[info exists endpoints($group)]} {
    puts $report [format "%-6s %-44s %10s %7d" "-" "$group registers" [slack_to $endpoints($group)] [llength $endpoints($group)]]
  }
}
puts $report [format "%-6s %-44s %10s" "-" "paths from input ports" [slack_to [all_registers -data_pins] [all_inputs]]]
puts $report [format "%-6s %-44s %10s" "-" "paths to output ports" [slack_to [all_outputs]]]
close $report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $out_dir/worst_paths.txt
report_worst_slack -max > $out_dir/worst_slack.txt
report_tns > $out_dir/tns.txt

# Logic stages are 3 and 5 to 11. Stages 2 and 4 end at SRAM reads, and
# stages 1 and 12 hold only the macro address and write-data multiplexers.
set summary [open $out_dir/summary.txt w]
set failed 0
foreach slack $logic_slacks {
  if {![string is double $slack]} {
    puts $summary "FAIL: a logic stage has no timed path ($slack)"
    set failed 1
  }
}
if {!$failed} {
  set lowest [tcl::mathfunc::min {*}$logic_slacks]
  set highest [tcl::mathfunc::max {*}$logic_slacks]
  set spread [expr {$highest - $lowest}]
  set worst [expr {[worst_slack -max]}]
  puts $summary [format "worst slack %.1f ps, logic stages %.1f to %.1f ps, spread %.1f ps" $worst $lowest $highest $spread]
  if {$worst < 120.0} {
    puts $summary "FAIL: worst slack below 120 ps"
    set failed 1
  }
  if {$spread > 95.0} {
    puts $summary "FAIL: logic stage slacks more than 95 ps apart"
    set failed 1
  }
}
close $summary
if {$failed} {
  exit 1
}
