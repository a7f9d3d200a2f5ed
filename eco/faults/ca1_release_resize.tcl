# ============================================================================
# ca1_release_resize.tcl : a release cell resized in the ECO layout
# ============================================================================
# Deliberate test bug for the faults check (Wicker-TGE Design Review, CA-1).
# The release's own timing round would resize release cells next to the
# change. One release gate of u_crossing gets the faster flavour of its
# master, as such a round would give it, in the ECO's final database.

set path build/change_a/final/wicker_tge.odb
read_db $path
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match u_crossing.* $name] || [string match *change_a* $name]} continue
  if {![regexp {^(AND|OR|NAND|NOR|AO|OA)\w*_ASAP7_75t_L$} $master]} continue
  set faster [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
  if {$faster eq "NULL"} continue
  $inst swapMaster $faster
  puts "$name resized from $master to [$faster getName]"
  write_db $path
  exit
}
error "no release gate of u_crossing with a faster flavour"
