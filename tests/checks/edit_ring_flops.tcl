# ============================================================================
# edit_ring_flops.tcl : ten more flops on ring_clk
# ============================================================================

set model ""
foreach inst [$block getInsts] {
  if {[string match u_ring.* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set model $inst
    break
  }
}
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
for {set index 0} {$index < 10} {incr index} {
  set flop [odb::dbInst_create $block $master extra_ring_flop_$index]
  [$flop findITerm D] connect [[$model findITerm D] getNet]
  [$flop findITerm CLK] connect [[$model findITerm CLK] getNet]
}
