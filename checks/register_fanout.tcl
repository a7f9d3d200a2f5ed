# ============================================================================
# register_fanout.tcl : loads on every flop output
# ============================================================================

source [file dirname [info script]]/common.tcl

read_libraries
set block [read_design]
set limit 24

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------
# A load is an input pin of a cell or an output port on the net. Clock-gate
# outputs are clocks, not register outputs, and are not held to the limit.
set registers 0
set outputs   0
set worst     0
set worst_pin ""
set over      {}
foreach inst [flops] {
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr outputs
    set loads [llength [sinks $net]]
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {$loads > $worst} {
      set worst $loads
      set worst_pin $pin
    }
    if {$loads > $limit} {
      lappend over [list $pin $loads]
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
row "Registers" $registers - report
row "Connected register outputs" $outputs - report
row "Outputs over the limit" [llength $over] 0 [expr {[llength $over] ? "FAIL" : "pass"}]
row "Largest fanout" $worst "<= $limit" [expr {$worst <= $limit ? "pass" : "FAIL"}]
puts "Largest fanout $worst at $worst_pin"

if {$registers == 0} {
  fail "no register found"
}
if {[llength $over]} {
  set over [lsort -integer -decreasing -index 1 $over]
  foreach entry $over {
    puts "Over the limit: [lindex $entry 0] drives [lindex $entry 1] loads"
  }
  lassign [lindex $over 0] pin loads
  fail "[llength $over] register outputs drive more than $limit loads, worst $pin with $loads"
}

finish
