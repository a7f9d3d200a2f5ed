# ============================================================================
# edit_slvt.tcl : every RVT cell swapped to its SLVT twin
# ============================================================================

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} {
      $inst swapMaster $master
    }
  }
}
