# ============================================================================
# latency.tcl : through-bus stages and pop to reinsertion depth
# ============================================================================
# Pop to reinsertion is measured as structural register depth on the final
# netlist rather than in simulation. Every pipeline register loads in each
# advancing cycle, so the depth is the latency of every bit of the layout as
# built, where a simulation shows only the events that its stimulus makes.

source [file dirname [info script]]/common.tcl

read_libraries
set block [read_design]

set bus_width 544
set bus_stages 2
set event_limit 15

# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------
# Registers come from Liberty. A cell with a clock pin that is no register is
# a clock gate, whose enable ends a data path. Macros are registers too.
foreach inst [flops] {
  set register([$inst getName]) 1
}

proc role {inst} {
  if {[info exists ::register([$inst getName])]} {
    return register
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {![info exists ::master_role($name)]} {
    set ::master_role($name) logic
    if {[$master isBlock]} {
      set ::master_role($name) macro
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
          set ::master_role($name) gate
        }
      }
    }
  }
  return $::master_role($name)
}

proc clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  return [expr {[$mterm getSigType] eq "CLOCK" || [regexp {^[rw]?clk$} [$mterm getName]]}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# ============================================================================
# Through bus
# ============================================================================
# Every bit is traced forward from its input port and backward from its
# output port. Only D pins pass a register. Scan inputs (SI) are not
# followed, because scan_en is held low in the functional mode.

proc trace_forward {bterm} {
  set ports {}
  set problems {}
  set registers {}
  set queue [list [list [$bterm getNet] 0]]
  walk queue item {
    lassign $item net depth
    foreach sink [sinks $net] {
      if {[string match *dbBTerm* $sink]} {
        # The last flop of a scan chain also drives its scan output, which
        # only the shift mode reads.
        if {![string match scan_out* [$sink getName]]} {
          lappend ports [list [$sink getName] $depth]
        }
        continue
      }
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      switch [role $inst] {
        register {
          if {$pin eq "SI"} {
            continue
          }
          if {$pin ne "D"} {
            lappend problems "reaches pin $pin of [$inst getName]"
            continue
          }
          set next [expr {$depth + 1}]
          if {$next > $::bus_stages} {
            lappend problems "passes register $next at [$inst getName]"
            continue
          }
          lappend registers [list [$inst getName] $next]
          foreach out [output_nets $inst] {
            lappend queue [list $out $next]
          }
        }
        logic {
          foreach out [output_nets $inst] {
            lappend queue [list $out $depth]
          }
        }
        default {
          lappend problems "reaches [role $inst] [$inst getName]"
        }
      }
    }
  }
  return [list $ports $registers $problems]
}

proc trace_backward {bterm} {
  set sources {}
  set problems {}
  set queue [list [list [$bterm getNet] 0]]
  walk queue item {
    lassign $item net depth
    set drivers {}
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        lappend sources [list [$port getName] $depth]
        lappend drivers $port
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lappend drivers $iterm
      set inst [$iterm getInst]
      switch [role $inst] {
        register {
          set next [expr {$depth + 1}]
          if {$next > $::bus_stages} {
            lappend problems "is fed through register $next at [$inst getName]"
            continue
          }
          set data [$inst findITerm D]
          if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            lappend problems "is fed by register [$inst getName] with no D net"
            continue
          }
          lappend queue [list [$data getNet] $next]
        }
        logic {
          set inputs 0
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              incr inputs
              lappend queue [list [$input getNet] $depth]
            }
          }
          if {$inputs == 0} {
            lappend problems "is fed by the constant [$inst getName]"
          }
        }
        default {
          lappend problems "is fed by [role $inst] [$inst getName]"
        }
      }
    }
    if {![llength $drivers]} {
      lappend problems "has the undriven net [$net getName]"
    }
  }
  return [list $sources $problems]
}

# bus_findings PORT PROBLEMS ENDS EXPECTED VERB NONE: messages for one
# direction of a bus bit, ENDS being the ports found with their depth
proc bus_findings {port problems ends expected verb none} {
  set findings {}
  foreach problem $problems {
    lappend findings "$port $problem"
  }
  set ends [lsort -unique $ends]
  if {$ends ne $expected} {
    set found {}
    foreach end $ends {
      lappend found "[lindex $end 0] through [lindex $end 1] registers"
    }
    if {![llength $found]} {
      set found [list $none]
    }
    lappend findings "$port $verb [join $found {, }]"
  }
  return $findings
}

set bus_failures {}
set stage_registers {1 {} 2 {}}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set input  [$block findBTerm "pbus_in\[$bit\]"]
  set output [$block findBTerm "pbus_out\[$bit\]"]
  if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
    lappend bus_failures "pbus_in\[$bit\] or pbus_out\[$bit\] is missing or unconnected"
    continue
  }
  set expected_out [list [list [$output getName] $bus_stages]]
  set expected_in  [list [list [$input getName] $bus_stages]]

  lassign [trace_forward $input] ports registers problems
  lappend bus_failures {*}[bus_findings "pbus_in\[$bit\]" $problems $ports $expected_out reaches {no output}]
  foreach entry $registers {
    lassign $entry name depth
    dict set stage_registers $depth $name 1
  }

  lassign [trace_backward $output] sources problems
  lappend bus_failures {*}[bus_findings "pbus_out\[$bit\]" $problems $sources $expected_in {is fed from} {no input}]
}

row "Through bus, bits checked" $bus_width - report
row "Through bus, stage 1 registers" [dict size [dict get $stage_registers 1]] - report
row "Through bus, stage 2 registers" [dict size [dict get $stage_registers 2]] - report
row "Through bus, bits off exactly $bus_stages stages" [llength [lsort -unique [regexp -all -inline {pbus_(?:in|out)\[[0-9]+\]} [join $bus_failures]]]] 0 \
  [expr {[llength $bus_failures] ? "FAIL" : "pass"}]
foreach message $bus_failures {
  puts "Through bus: $message"
}
if {[llength $bus_failures]} {
  fail "through bus: [lindex $bus_failures 0] ([llength $bus_failures] findings in all)"
}

# ============================================================================
# Pop to reinsertion
# ============================================================================
# The depth counts registers from the heap's pop registers to the first heap
# register that takes the returning stream, through the event's own
# registers (u_event, _s2 to _s12) and its macros. The state macro is read at the pop and written back from stage 12
# through the same pins, so an edge counts only towards a later stage. A
# macro takes the stage before the registers that capture its read data.

set pipeline {}
set sources {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_heap\.pop_(valid|stream)_s1(\\?\[|_reg)} $name] && [role $inst] eq "register"} {
    lappend sources $inst
  } elseif {[regexp {^u_event\..*_s([0-9]+)(\\?\[|_reg)} $name -> stage] && [role $inst] eq "register"} {
    dict set pipeline $name $stage
  }
}

# Sequential pins reached from a cell's outputs through logic, as
# {instance pin} pairs.
proc reached {inst} {
  set found {}
  set queue [output_nets $inst]
  walk queue net {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set next [$iterm getInst]
      if {[role $next] eq "logic"} {
        lappend queue {*}[output_nets $next]
      } else {
        lappend found [list $next $iterm]
      }
    }
  }
  return $found
}

# Macros of the event unit, staged by their capture registers
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_event.* $name] || [role $inst] ne "macro"} {
    continue
  }
  set capture ""
  foreach entry [reached $inst] {
    set target [[lindex $entry 0] getName]
    if {[dict exists $pipeline $target]} {
      set stage [dict get $pipeline $target]
      if {$capture eq "" || $stage < $capture} {
        set capture $stage
      }
    }
  }
  if {$capture ne ""} {
    dict set pipeline $name [expr {$capture - 1}]
  }
}

# Longest and shortest depth, taken in stage order. The sources are stage 1.
set longest {}
set shortest {}
foreach inst $sources {
  dict set longest [$inst getName] 0
  dict set shortest [$inst getName] 0
}
set sinks_reached {}
set left {}
set order [lmap inst $sources {list $inst 1}]
dict for {name stage} $pipeline {
  lappend order [list [$block findInst $name] $stage]
}
set order [lsort -integer -index 1 $order]

foreach entry $order {
  lassign $entry inst stage
  set name [$inst getName]
  if {![dict exists $longest $name]} {
    continue
  }
  set depth_long  [dict get $longest $name]
  set depth_short [dict get $shortest $name]
  foreach hit [reached $inst] {
    lassign $hit target iterm
    set target_name [$target getName]
    if {[clock_pin $iterm] || [role $target] eq "gate"} {
      continue
    }
    if {[role $target] eq "register" && [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    if {[dict exists $pipeline $target_name]} {
      if {[dict get $pipeline $target_name] <= $stage} {
        continue
      }
      set long [expr {$depth_long + 1}]
      set short [expr {$depth_short + 1}]
      if {![dict exists $longest $target_name] || $long > [dict get $longest $target_name]} {
        dict set longest $target_name $long
      }
      if {![dict exists $shortest $target_name] || $short < [dict get $shortest $target_name]} {
        dict set shortest $target_name $short
      }
    } elseif {[string match u_heap.* $target_name] && $stage > 1} {
      lappend sinks_reached [list $target_name [expr {$depth_long + 1}] [expr {$depth_short + 1}] $name]
    } elseif {$stage > 1} {
      dict incr left [lindex [split $target_name .] 0]
    }
  }
}

row "Pop registers in the heap" [llength $sources] - report
row "Pipeline registers and macros reached" [expr {[dict size $longest] - [llength $sources]}] - report
dict for {unit count} $left {
  puts "Pipeline paths leave to $unit at $count pins"
}
if {![llength $sources]} {
  fail "no pop register (u_heap.pop_valid_s1, pop_stream_s1) found"
} elseif {![llength $sinks_reached]} {
  fail "no path from the pop through the event pipeline back into u_heap"
} else {
  set sinks_reached [lsort -integer -index 1 $sinks_reached]
  lassign [lindex $sinks_reached end] sink latest - from_latest
  set earliest [lindex [lsort -integer -index 2 $sinks_reached] 0 2]
  row "Pop to reinsertion, shortest (cycles)" $earliest - report
  set result [expr {$latest <= $event_limit ? "pass" : "FAIL"}]
  row "Pop to reinsertion, longest (cycles)" $latest "<= $event_limit" $result
  puts "Longest: $latest cycles, from $from_latest into $sink"
  if {$result eq "FAIL"} {
    fail "pop to reinsertion takes $latest cycles (from $from_latest into $sink), limit $event_limit"
  }
}

finish
