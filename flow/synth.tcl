# ============================================================================
# synth.tcl : flat synthesis to ASAP7 cells
# ============================================================================

yosys -import

set out $::env(STAGE_DIR)
set design $::env(DESIGN)
set ss_libs $::env(SS_LIBS)
set flop_lib [lsearch -inline -glob $ss_libs *SEQ_LVT_SS*]

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib $ss_libs {
  lappend liberty -liberty $lib
}
set area_libs $liberty
foreach lib $::env(MACRO_LIBS) {
  lappend area_libs -liberty $lib
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
foreach lib [concat $ss_libs $::env(MACRO_LIBS)] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

read_slang --threads $::env(THREADS) --top $design --ignore-assertions --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Each unit of the top stays a module of its own until the netlist is mapped,
# and its cells are then named within it, so that every cell of the flat
# netlist carries its unit's instance name (u_heap._1234_).
set listing $out/units.txt
tee -q -o $listing select -list-mod $design/c:* %M
set units {}
foreach line [split [read [open $listing]] \n] {
  if {[string match "*\$$design.u_*" $line]} {
    lappend units $line
  }
}
if {[llength $units] == 0} {
  error "no unit modules found below $design"
}
setattr -mod -set keep_hierarchy 1 {*}$units

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# The passes of synth -flatten -noabc, with -keepdc on every optimization.
# Flops without a reset start at any value, and the sign-off RTL comparison
# starts both designs from the same arbitrary state, so flops of equal input
# must not be merged. Register arrays are mapped to flops before the memory
# passes, which would widen or narrow them and renumber their bits.
yosys proc
flatten
memory_collect
memory_map
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
opt_clean

opt -fast -full -keepdc
opt -full -keepdc
techmap
opt -fast -keepdc
check

# Flops take the name of the register bit they hold, so equivalence and the
# stage slack table can find them.
# splitnets keeps the wires it makes in a map ordered by their addresses,
# which vary from run to run, and the passes after it follow that order:
# three syntheses of one input gave three netlists (58,571 cells each, equal
# cell counts by type, different logic after ABC). 'sort' puts the design's
# objects in name order after it, after flop mapping and after ABC, and two
# runs then wrote equal netlists byte for byte.
splitnets
sort
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt_clean -purge

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
dfflibmap -liberty $flop_lib {*}$dont_use
opt
sort

# ----------------------------------------------------------------------------
# Logic
# ----------------------------------------------------------------------------
setundef -zero

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD)
opt_clean -purge
sort

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------
yosys rename -enumerate -pattern _%_ {*}$units
setattr -mod -unset keep_hierarchy {*}$units
flatten
opt_clean -purge

# ----------------------------------------------------------------------------
# Ties and checks
# ----------------------------------------------------------------------------
# Ports stay buses, so that benches and equivalence bind them by name.
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

tee -o $out/check.rpt check -mapped
check -assert -mapped
tee -o $out/stat.rpt stat {*}$area_libs

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
