# ============================================================================
# registers.tcl : next-state comparison of two netlists by register
# ============================================================================

yosys -import

set out    $::env(STAGE_DIR)
set design $::env(DESIGN)
set name   $::env(COMPARE_NAME)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Combinational cells are read with their functions. Flops, clock gates,
# latches and macros stay black boxes, and every instance of one is cut at
# its pins below.
foreach lib $::env(SS_LIBS) {
  if {[string match *_SEQ_* [file tail $lib]]} {
    read_liberty -lib -ignore_miss_dir $lib
  } else {
    read_liberty -ignore_miss_func -ignore_miss_dir $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib -ignore_miss_dir $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Each cut instance leaves an input port for each of its outputs and an
# output port for each of its inputs, named INSTANCE.PIN, so that the two
# netlists meet at register, clock gate and macro names. Gate and net names
# are hidden, because the two netlists number them independently.
proc listing {file selection} {
  tee -q -o $file select -list {*}$selection
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

set kinds {}
foreach {module path} [list gold $::env(COMPARE_GOLD) gate $::env(COMPARE_GATE)] {
  read_verilog $path
  if {$module eq "gate" && [info exists ::env(COMPARE_JSON)]} {
    select $design
    attrmap -remove src
    write_json -selected $::env(COMPARE_JSON)
    select -clear
  }
  yosys rename $design $module
  delete $module/t:TAPCELL* $module/t:FILLER* $module/t:DECAP*
  foreach {kind pattern} {register {t:*DFF* t:SDF*} gate t:ICG* latch {t:DHL* t:DLL*} macro t:fake*} {
    foreach cell [listing $out/$name.cells [lmap part $pattern {string cat $module/ $part}]] {
      if {$cell ne ""} {
        dict set kinds [string range $cell [string length $module/] end] $kind
      }
    }
  }
  expose -evert $module/t:*DFF* $module/t:SDF* $module/t:ICG* $module/t:DHL* $module/t:DLL* $module/t:fake*
}
file delete $out/$name.cells
hierarchy -check
flatten
yosys rename -hide gold/w:* gold/x:* %d
yosys rename -hide gate/w:* gate/x:* %d
opt_clean -purge

# ----------------------------------------------------------------------------
# Ports on both sides
# ----------------------------------------------------------------------------
# A register that only one netlist has leaves ports on that side alone.
# The other side gets the same ports, tied low, since the miter pairs every
# port by name. Such ports are single pins of a cut cell.
set ports {}
foreach module {gold gate} {
  foreach direction {i o} {
    foreach port [listing $out/$name.ports $module/$direction:*] {
      dict lappend ports [string range $port [string length $module/] end] $module $direction
    }
  }
}
file delete $out/$name.ports

set only {}
dict for {port places} $ports {
  if {[llength $places] == 4} continue
  lassign $places module direction
  set other [expr {$module eq "gold" ? "gate" : "gold"}]
  yosys add [expr {$direction eq "i" ? "-input" : "-output"}] $port 1 $other
  if {$direction eq "o"} {
    dict set only $port $module
  }
}
setundef -undriven -zero gold gate

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Every output port of the cut netlists is a next state (a flop's D), a
# clock (CLK), a clock gate's enable, a macro input or an output of the
# design. The miter compares each pair, and ABC's SAT sweep proves the
# equal ones constant. An output that the sweep leaves is then settled by
# a SAT proof of its own, since the sweep gives up on hard nodes.
miter -equiv -flatten -make_outcmp gold gate miter
hierarchy -top miter
techmap
opt -fast
set script [open $out/$name.abc w]
puts $script "strash\nfraig -C 100000\nstrash"
close $script
abc -script $out/$name.abc
opt -fast
opt_clean -purge
write_verilog -noattr $out/$name.miter.v

set channel [open $out/$name.miter.v]
set proved {}
foreach {line port} [regexp -all -inline -line {^\s*assign \\cmp_(\S+)\s*=\s*1'h1;} [read $channel]] {
  dict set proved $port 1
}
close $channel
set open {}
dict for {port places} $ports {
  if {"o" in $places && ![dict exists $proved $port]} {
    lappend open $port
  }
}

set differ {}
foreach port $open {
  if {[dict exists $only $port]} continue
  tee -q -o $out/$name.sat sat -prove \\cmp_$port 1 miter
  set channel [open $out/$name.sat]
  set proof [read $channel]
  close $channel
  if {![regexp {SUCCESS} $proof]} {
    lappend differ $port
  }
}
file delete $out/$name.sat

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# One row for each pin whose driving function differs or that only one
# netlist has: a changed pin of a cell that both have, a new or a removed
# cell's pin.
proc split_port {port} {
  if {[regexp {^(.*)\.([A-Za-z0-9_]+)$} $port -> instance pin] && [dict exists $::kinds $instance]} {
    return [list $instance [dict get $::kinds $instance] $pin]
  }
  return [list $port port -]
}

set rows {}
foreach port $differ {
  lappend rows [list {*}[split_port $port] changed]
}
dict for {port module} $only {
  lappend rows [list {*}[split_port $port] [expr {$module eq "gate" ? "new" : "removed"}]]
}
set rows [lsort -dictionary -index 0 $rows]

set report [open $out/$name.rpt w]
puts $report [format "%-48s %-9s %-5s %s" Instance Kind Pin Change]
foreach row $rows {
  puts $report [format "%-48s %-9s %-5s %s" {*}$row]
}
close $report
log "[llength $open] of [dict size $ports] ports left by the sweep, [llength $differ] differ, [dict size $only] on one side"

