# ============================================================================
# stage_balance.tcl : worst setup slack of each event-pipeline stage
# ============================================================================

source [file dirname [info script]]/common.tcl

read_libraries
set block [read_design]
set limit 95.0

# The _s3 registers take the state macro's read data and the _s5 registers
# the three table macros' read data, with no logic in between. Those two
# stages are reported but left out of the spread.
set reads {3 5}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SDC asks for clock arrivals while it is read, so the parasitics are
# loaded before it and again after it, to reach the loads that it sets. The
# signoff SPEF of a flat layout may use | as its divider, and says so.
if {$::env(CHECK_PARASITICS) eq "spef"} {
  set ::clock_tree_built 1
  set spef $::env(CHECK_SPEF)
  set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  proc load_parasitics {} {
    sta::set_path_divider $::divider
    read_spef $::spef
    sta::set_path_divider /
  }
} else {
  set ::clock_tree_built 0
  source $::env(PLATFORM_DIR)/setRC.tcl
  proc load_parasitics {} {
    estimate_parasitics -placement
  }
}

load_parasitics
read_sdc $::env(SDC_FILE)
load_parasitics

# ----------------------------------------------------------------------------
# Worst slack by stage
# ----------------------------------------------------------------------------
# The stage is the number after _s at the end of the register's own name,
# for example u_event.time_s10[3]_reg or u_event.u_gap.rounded_s10[0]_reg.
set worst {}
set flops {}
set worst_pin {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {^u_event\..*_s([0-9]+)(\\?\[|_reg)} $name -> stage]} {
    continue
  }
  set pin [get_pins -quiet $name/D]
  if {$pin eq ""} {
    continue
  }
  dict incr flops $stage
  set slack [get_property $pin slack_max]
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
    dict set worst $stage $slack
    dict set worst_pin $stage $name/D
  }
}

# Stage 1 is the pop itself, captured in the heap, so the event's own
# registers begin at _s2.
set logic {}
for {set stage 2} {$stage <= 12} {incr stage} {
  if {![dict exists $flops $stage]} {
    fail "stage s$stage has no registers in u_event"
    continue
  }
  set slack [dict get $worst $stage]
  if {$slack > 1e6} {
    fail "stage s$stage has no timed path to its registers"
    continue
  }
  if {$stage in $reads} {
    set label "s$stage worst setup slack, macro read (ps)"
  } else {
    set label "s$stage worst setup slack (ps)"
    lappend logic [list $stage $slack]
  }
  row $label [format %.1f $slack] - report
  puts "Stage s$stage: [dict get $flops $stage] registers, worst [format %.1f $slack] ps at [dict get $worst_pin $stage]"
}
foreach stage [dict keys $flops] {
  if {$stage < 2 || $stage > 12} {
    fail "register stage s$stage lies outside s2 to s12"
  }
}

if {[llength $logic] >= 2} {
  set logic [lsort -real -index 1 $logic]
  lassign [lindex $logic 0] low_stage low
  lassign [lindex $logic end] high_stage high
  set spread [expr {$high - $low}]
  set result [expr {$spread <= $limit ? "pass" : "FAIL"}]
  row "Spread of the logic stages (ps)" [format %.1f $spread] "<= $limit" $result
  if {$result eq "FAIL"} {
    fail "logic stages spread [format %.1f $spread] ps (s$low_stage [format %.1f $low] to s$high_stage [format %.1f $high]), limit $limit ps"
  }

  # Both extreme paths go to the log.
  report_checks -path_delay max -to [dict get $worst_pin $low_stage] -format full_clock_expanded
  report_checks -path_delay max -to [dict get $worst_pin $high_stage] -format full_clock_expanded
}

finish
