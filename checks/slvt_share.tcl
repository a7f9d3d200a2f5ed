# ============================================================================
# slvt_share.tcl : SLVT cells as a share of standard cells
# ============================================================================

source [file dirname [info script]]/common.tcl

set block [read_design]
set limit 32.0

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------
# Taps, fill and decaps are physical cells with no logic, and fill and decaps
# are added in bulk late in the flow. Ties are left out as well, because they
# come only in LVT and their number changes by thousands when the scan
# inputs are stitched, which would move the share without a change to the
# logic. Leaving them out gives the higher share.
set counted 0
set flavours {L 0 R 0 SL 0}
set apart {CORE_WELLTAP 0 CORE_SPACER 0 CORE_TIEHIGH 0 CORE_TIELOW 0}
set strange {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $apart $type]} {
    dict incr apart $type
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    lappend strange [$master getName]
    continue
  }
  incr counted
  dict incr flavours $flavour
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
row "Taps, not counted"           [dict get $apart CORE_WELLTAP] - report
row "Fill and decaps, not counted" [dict get $apart CORE_SPACER] - report
row "Ties, not counted"           [expr {[dict get $apart CORE_TIEHIGH] + [dict get $apart CORE_TIELOW]}] - report
row "Standard cells counted"      $counted - report
row "LVT cells"                   [dict get $flavours L] - report
row "RVT cells"                   [dict get $flavours R] - report
row "SLVT cells"                  [dict get $flavours SL] - report

if {[llength $strange]} {
  fail "[llength $strange] cells have no flavour in their name, first [lindex $strange 0]"
}
if {$counted == 0} {
  fail "no standard cell found"
} else {
  set share [expr {100.0 * [dict get $flavours SL] / $counted}]
  set result [expr {$share <= $limit ? "pass" : "FAIL"}]
  row "SLVT share (%)" [format %.2f $share] "<= $limit" $result
  if {$result eq "FAIL"} {
    fail "SLVT share [format %.2f $share]% of $counted cells, limit ${limit}%"
  }
}

finish
