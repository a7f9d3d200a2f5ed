# ============================================================================
# edit_ring_hold.tcl : 1,101 hold buffers in front of one ring flop
# ============================================================================

set target ""
foreach inst [$block getInsts] {
  if {[string match u_ring.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set target $inst
    break
  }
}
set input [$target findITerm D]
set net [$input getNet]
$input disconnect
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set index 0} {$index < 1101} {incr index} {
  set buffer [odb::dbInst_create $block $master hold[expr {900000 + $index}]]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block extra_hold_net_$index]
  [$buffer findITerm Y] connect $net
}
$input connect $net
