# ============================================================================
# wicker_tge.shift.sdc : scan shift mode constraints (ps, fF)
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period 10000 [get_ports clk]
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
# Every flop takes scan data, and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# The core reset stays released while the chains shift.
set_case_analysis 1 [get_ports rst_n]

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
# clk: every port of the core domain
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {pbus_in* desc_ready}]
set core_outputs [get_ports {pbus_out* desc_valid desc_data*}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs  [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}

set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# ring_clk: ring hops and chain 15
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data* scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[15]}]

set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Crossing between clk and ring_clk
# ----------------------------------------------------------------------------
# The crossing keeps its functional bounds. The held word and its toggle
# cross from ring_clk, and the word is stable for a full ring_clk cycle
# after the toggle.
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The read-back words and their valid bit cross to ring_clk. The words
# change only when a read loads them, and no READBACK passes then: headers to
# one engine are at least 8 ring_clk cycles apart and a command completes
# before the next header.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------
# ring_rst_n is free in this mode and keeps the functional bounds.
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
