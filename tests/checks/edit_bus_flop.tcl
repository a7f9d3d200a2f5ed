# ============================================================================
# edit_bus_flop.tcl : third flop in front of pbus_out[5]
# ============================================================================

# Bus ports carry plain names, or escaped ones from a netlist with split ports
set port [$block findBTerm {pbus_out[5]}]
if {$port eq "NULL"} {
  set port [$block findBTerm {pbus_out\[5\]}]
}
set net [$port getNet]
set clock [[[$block findInst {u_pbus.stage2\[5\]_reg}] findITerm CLK] getNet]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] extra_bus_flop]
$port disconnect
set out [odb::dbNet_create $block extra_bus_net]
$port connect $out
[$flop findITerm D] connect $net
[$flop findITerm CLK] connect $clock
[$flop findITerm QN] connect $out
