# ============================================================================
# time_heap.tcl : pre-placement timing of the synthesized heap
# ============================================================================

set scratch $::env(SCRATCH)
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Standard cells first, so that the constraints are in picoseconds
foreach file [lsort [glob $scratch/lib/*.lib]] {
  read_liberty $file
}
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $library/$macro.lib
}
read_verilog $scratch/tge_heap_netlist.v
link_design tge_heap

# Core clock, ideal before clock tree synthesis
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]

# Neighbouring units drive the inputs and take the outputs from registers
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay 150 -clock clk $inputs
set_output_delay 300 -clock clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 5 [all_outputs]

# Shift mode is timed separately
set_case_analysis 0 [get_ports scan_en]

# Late derate, larger on the typical-only register-file views
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
set macro_outputs [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input"]
set_timing_derate -late 1.05
set_timing_derate -late -cell_delay 1.10 $macros

# Worst paths, then the register-file paths
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay max -through $macro_outputs -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay max -through $macro_outputs -to $macro_inputs -group_path_count 3 -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay max -to $macro_inputs -group_path_count 12 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_worst_slack -max -digits 1
report_tns -digits 1
