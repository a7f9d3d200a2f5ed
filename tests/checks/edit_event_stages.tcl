# ============================================================================
# edit_event_stages.tcl : four flops after reinsert_stream_s12[7]
# ============================================================================

set source [$block findInst {u_event.reinsert_stream_s12\[7\]_reg}]
set output [$source findITerm QN]
set net [$output getNet]
set clock [[$source findITerm CLK] getNet]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]

# The loads move to the end of the chain.
$output disconnect
set previous [odb::dbNet_create $block extra_event_net_12]
$output connect $previous
for {set stage 13} {$stage <= 16} {incr stage} {
  set flop [odb::dbInst_create $block $master u_event.extra_s${stage}_reg]
  [$flop findITerm D] connect $previous
  [$flop findITerm CLK] connect $clock
  if {$stage < 16} {
    set previous [odb::dbNet_create $block extra_event_net_$stage]
    [$flop findITerm QN] connect $previous
  } else {
    [$flop findITerm QN] connect $net
  }
}
