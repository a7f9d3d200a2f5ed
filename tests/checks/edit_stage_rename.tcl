# ============================================================================
# edit_stage_rename.tcl : stage 12 registers lose their stage suffix
# ============================================================================

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regsub {^(u_event\..*)_s12(\\?\[|_reg)} $name {\1_late\2} renamed]} {
    $inst rename $renamed
  }
}
