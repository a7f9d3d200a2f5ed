# ============================================================================
# wicker_tge.func.sdc : functional mode constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 943   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 28  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold  300 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only, so they take twice the derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off. This also holds the clock gates' test enable low.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
set_max_fanout 24 [current_design]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk: through bus
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 380 [get_ports pbus_in*]
set_input_delay  {*}$core -min 0   [get_ports pbus_in*]
set_output_delay {*}$core -max 420 [get_ports pbus_out*]
set_output_delay {*}$core -min 0   [get_ports pbus_out*]

# ----------------------------------------------------------------------------
# clk: descriptor port
# ----------------------------------------------------------------------------
set_input_delay  {*}$core -max 470 [get_ports desc_ready]
set_input_delay  {*}$core -min 0   [get_ports desc_ready]
set_output_delay {*}$core -max 470 [get_ports {desc_valid desc_data*}]
set_output_delay {*}$core -min 0   [get_ports {desc_valid desc_data*}]

# ----------------------------------------------------------------------------
# clk: scan ports
# ----------------------------------------------------------------------------
# Scan data is static in this mode. Its ports keep the shift mode's share of
# the period (4 of 10 ns) so that they are timed without an exception.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 377 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 377 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# ring_clk: ring hops
# ----------------------------------------------------------------------------
set_input_delay  {*}$ring -max 4000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_valid ring_out_data*}]

# Chain 15 holds the ring_clk flops, so its ports move to ring_clk.
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Crossing between clk and ring_clk
# ----------------------------------------------------------------------------
# The held word and its toggle cross from ring_clk. The word is stable for a
# full ring_clk cycle after the toggle, and the toggle needs two clk edges in
# its synchronizer before the word is captured, so one clk period bounds both.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The read-back words and their valid bit cross to ring_clk, and the bit
# needs two ring_clk edges in its synchronizer. The words change only when a
# read loads them, and no READBACK passes then: headers to one engine are at
# least 8 ring_clk cycles apart and a command completes before the next
# header. One clk period leaves most of a ring_clk cycle spare.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n feeds reset synchronizers only. One clk period bounds its assertion,
# which is far below the shortest reset of four ring_clk cycles. Removal is
# not checked because the synchronizers release on their own clocks.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n's assertion may tear the held word at the ring edge that loads
# it and still flip the toggle. clk takes that word no earlier than its second
# edge after that ring edge, so ring_rst_n must reach the clk side and clear
# ring_active within one clk period, whatever the ring side's delay. The ring
# side, and ring_out_valid with the ring port's 4 ns output delay, keep one
# ring_clk period. Removal is not checked because the synchronizers release
# on their own clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay 943   -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports ring_rst_n]
