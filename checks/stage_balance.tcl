# ============================================================================
# stage_balance.tcl : worst setup slack of each event-pipeline stage
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/event_stages.tcl

set block [read_stage_design]

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
set stages [stage_slacks]
dict for {stage figures} $stages {
  set slack [lindex $figures 0]
  if {$stage in $stage_reads} {
    set label "s$stage worst setup slack, macro read (ps)"
  } else {
    set label "s$stage worst setup slack (ps)"
  }
  row $label [format %.1f $slack] - report
}

# ----------------------------------------------------------------------------
# Spread of the logic stages
# ----------------------------------------------------------------------------
set spread [stage_spread $stages]
if {[llength $spread] > 0} {
  lassign $spread spread low_stage low low_endpoint high_stage high high_endpoint
  set result [expr {$spread <= $stage_limit ? "pass" : "FAIL"}]
  row "Spread of the logic stages (ps)" [format %.1f $spread] "<= $stage_limit" $result
  if {$result eq "FAIL"} {
    fail "logic stages spread [format %.1f $spread] ps (s$low_stage [format %.1f $low] to s$high_stage [format %.1f $high]), limit $stage_limit ps"
  }

  # Both extreme paths go to the log.
  report_checks -path_delay max -to $low_endpoint -format full_clock_expanded
  report_checks -path_delay max -to $high_endpoint -format full_clock_expanded
}

finish
