# ============================================================================
# synth_event.tcl : trial synthesis of tge_event alone
# ============================================================================
# Usage: yosys -c tests/event/synth_event.tcl   (OUT_DIR and REPO set by run)

yosys -import

set repo    $::env(REPO)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# ABC takes one Liberty file, so the SS LVT sets are unpacked and merged in
# the output folder first.
set merged_lib $out_dir/asap7_lvt_ss_merged.lib
set seq_lib    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set merged [open $merged_lib w]
set first 1
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set source [open $lib_dir/asap7sc7p5t_$group.lib.gz rb]
  zlib push gunzip $source
  set text [read $source]
  close $source
  set cells_start [string first "\n  cell (" $text]
  set cells_end [string last "\n\}" $text]
  if {$first} {
    puts -nonewline $merged [string range $text 0 $cells_start]
    set first 0
  }
  puts -nonewline $merged [string range $text [expr {$cells_start + 1}] $cells_end]
}
puts $merged "\}"
close $merged

set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr

read_liberty -lib $seq_lib
read_liberty -lib $lib_dir/fakeram_256x128.lib
read_liberty -lib $lib_dir/fakeram_256x64.lib

# ----------------------------------------------------------------------------
# Read and elaborate
# ----------------------------------------------------------------------------
set sources {
  rtl/tge_event.sv
  rtl/tge_taus.sv
  rtl/tge_uniform_decode.sv
  rtl/tge_interpolator.sv
  rtl/tge_gap_scaler.sv
  rtl/tge_csa_tree.sv
  rtl/tge_adder.sv
  rtl/tge_sram.sv
  rtl/tge_clock_gate.sv
}

set paths {}
foreach source $sources {
  lappend paths $repo/$source
}

read_slang --ignore-assertions --top tge_event {*}$paths
hierarchy -check -top tge_event

# ----------------------------------------------------------------------------
# Generic synthesis and mapping
# ----------------------------------------------------------------------------
# The generic ABC run inside synth is skipped for the same reason as dc2
# below.
synth -flatten -noabc -top tge_event
opt_clean -purge

# The large DFFHQx4 is left out, so every register maps to DFFHQNx1.
dfflibmap -liberty $seq_lib -dont_use *SDF* -dont_use *ASYNC* -dont_use DFFHQx4*
opt

# ABC's default script without dc2, which rewrites the prefix adders into
# ripple chains and costs about 600 ps on a 48-bit sum.
set period 943
set script [open $out_dir/abc.script w]
puts $script "strash; &get -n; &fraig -x; &put; scorr; dretime; retime -o $period; strash"
puts $script "&get -n; &nf -D $period; &put"
puts $script "buffer; upsize -D $period; dnsize -D $period; stime -p"
close $script

abc -D $period -script $out_dir/abc.script -liberty $merged_lib -constr $out_dir/abc.constr \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*

setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets -ports -format __
opt_clean -purge
yosys rename -wire

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $out_dir/synth_stat.txt stat -liberty $merged_lib -liberty $seq_lib
write_verilog -noattr -noexpr $out_dir/tge_event.netlist.v
