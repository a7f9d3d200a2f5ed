# ============================================================================
# edit_fanout.tcl : 30 more loads on one through-bus flop
# ============================================================================

set driver [$block findInst {u_pbus.stage1\[0\]_reg}]
set net [[$driver findITerm QN] getNet]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set load 0} {$load < 30} {incr load} {
  set inst [odb::dbInst_create $block $buffer extra_load_$load]
  [$inst findITerm A] connect $net
}
