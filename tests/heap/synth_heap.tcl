# ============================================================================
# synth_heap.tcl : trial synthesis of the heap alone, ASAP7 LVT SS
# ============================================================================

yosys -import

set root       [file normalize [file dirname [info script]]/../..]
set scratch    $::env(SCRATCH)
set library    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_files [lsort [glob $scratch/lib/*.lib]]

# Macros and the clock gate cell as black boxes
foreach macro {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty -lib $library/$macro.lib
}
read_liberty -lib $scratch/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set sources {}
foreach name {tge_heap_order tge_heap_level tge_heap_step tge_heap_park tge_heap_gate tge_heap
              tge_regfile tge_clock_gate} {
  lappend sources $root/rtl/$name.sv
}
read_slang --ignore-assertions --top tge_heap {*}$sources

hierarchy -check -top tge_heap
synth -flatten -top tge_heap

# Technology mapping
set liberty_options {}
foreach file $cell_files {
  lappend liberty_options -liberty $file
}
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

dfflibmap -liberty $scratch/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use
opt -undriven -purge

# The speed script buffers and sizes, which the default script does not.
# It sets no delay target of its own, so -D only records the period, and
# abc cannot see the 240 ps clock-to-out of the macros either.
set constraints [open $scratch/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D 943 -script $::env(FLOW_HOME)/scripts/abc_speed.script -constr $scratch/abc.constr {*}$liberty_options {*}$dont_use
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
setundef -zero
opt_clean -purge

tee -o $scratch/synth_stat.txt stat {*}$liberty_options
write_verilog -noattr -noexpr -nohex -nodec $scratch/tge_heap_netlist.v
