# ============================================================================
# event_stages.tcl : event-pipeline stages and their worst setup slack
# ============================================================================

# Stage 1 is the pop, captured in the heap. The _s3 registers take the state
# macro's read data and the _s5 registers the table macros' read data, with
# no logic in between, so those two are macro reads.
set stage_first 2
set stage_last  13
set stage_reads {3 5}

# Limit of the logic stages' spread, from the Wicker-TGE statement of work,
# Targets
set stage_limit 95.0

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# The SDC asks for clock arrivals while it is read, so the parasitics are
# loaded before it and again after it, to reach the loads that it sets. The
# signoff SPEF of a flat layout may use | as its divider, and says so.
proc load_parasitics {} {
  if {$::env(CHECK_PARASITICS) eq "spef"} {
    set spef $::env(CHECK_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  } else {
    estimate_parasitics -placement
  }
}

# Returns the block, timed as the stage figures need it
proc read_stage_design {} {
  read_libraries
  set block [read_design]
  if {$::env(CHECK_PARASITICS) eq "spef"} {
    set ::clock_tree_built 1
  } else {
    set ::clock_tree_built 0
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  load_parasitics
  read_sdc $::env(SDC_FILE)
  load_parasitics
  return $block
}

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------
# The worst path of each group, as {slack endpoint}, or an unbounded slack
# where there is none.
proc worst_path {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return [list 1e30 -]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# The stage is the number after _s at the end of the register's own name,
# for example u_event.time_s10[3]_reg or u_event.u_gap.rounded_s10[0]_reg.
# Sets ::stage_pins (stage to D pins) and ::stage_cells (stage to cells).
proc collect_registers {} {
  set ::stage_pins [dict create]
  set ::stage_cells [dict create]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {![regexp {^u_event\..*_s([0-9]+)(\\?\[|_reg)} $name -> stage]} {
      continue
    }
    set pin [get_pins -quiet $name/D]
    if {$pin eq ""} {
      continue
    }
    dict lappend ::stage_pins $stage $pin
    dict lappend ::stage_cells $stage $cell
  }
}

# Macro inputs captured at a stage edge. The entry cycle presents the state
# read address, the table addresses come from stage 4, and the state write
# data is the reinsertion stage's.
proc collect_macro_pins {} {
  set state {}
  set tables {}
  foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
    set name [get_full_name $cell]
    if {[regexp {^u_event\.u_state\.} $name]} {
      lappend state $cell
    } elseif {[regexp {^u_event\.g_table\\?\[[0-2]\\?\]\.} $name]} {
      lappend tables $cell
    }
  }
  if {[llength $state] != 1 || [llength $tables] != 3} {
    fail "found [llength $state] state and [llength $tables] table macros in u_event, 1 and 3 expected"
    return
  }

  foreach pin [get_pins -of_objects $state -filter "direction == input"] {
    set port [get_name $pin]
    if {[regexp {^(addr_in|ce_in|we_in)} $port]} {
      dict lappend ::stage_pins 2 $pin
    } elseif {[regexp {^wd_in} $port]} {
      dict lappend ::stage_pins 13 $pin
    }
  }
  foreach pin [get_pins -of_objects $tables -filter "direction == input"] {
    if {[regexp {^(addr_in|ce_in)} [get_name $pin]]} {
      dict lappend ::stage_pins 4 $pin
    }
  }
}

# ----------------------------------------------------------------------------
# Worst slack by stage
# ----------------------------------------------------------------------------
# Lowers the caller's worst and worst_endpoint to {slack endpoint} if less
proc lower {figures} {
  upvar 1 worst worst worst_endpoint worst_endpoint
  lassign $figures slack endpoint
  if {$slack < $worst} {
    set worst $slack
    set worst_endpoint $endpoint
  }
}

# Returns stage -> {slack endpoints worst_endpoint} for stages 2 to 13.
#
# Stage 13 also holds every path that starts at an _s12 register. Scan
# inputs are left out, because the shift paths belong to no stage. An
# endpoint of another stage that such a path reaches (the state address) is
# timed for its own stage from its other startpoints only.
proc stage_slacks {} {
  collect_registers
  collect_macro_pins

  set late_cells {}
  set late_owners [dict create]
  set late [dict create]
  if {[dict exists $::stage_cells 12]} {
    set late_cells [dict get $::stage_cells 12]
    foreach cell $late_cells {
      dict set late_owners [get_full_name $cell] 1
    }
    set outputs [get_pins -of_objects $late_cells -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
      if {[get_name $pin] ni {SI SE}} {
        dict set late [get_full_name $pin] $pin
      }
    }
  }

  set result [dict create]
  for {set stage $::stage_first} {$stage <= $::stage_last} {incr stage} {
    set pins {}
    if {[dict exists $::stage_pins $stage]} {
      set pins [dict get $::stage_pins $stage]
    }
    set worst 1e30
    set worst_endpoint -

    # Own endpoints, apart from those that the _s12 registers reach
    set shared {}
    foreach pin $pins {
      set name [get_full_name $pin]
      if {$stage < 13 && [dict exists $late $name]} {
        lappend shared $pin
      } else {
        lower [list [get_property $pin slack_max] $name]
      }
    }
    if {[llength $shared] > 0} {
      set starts {}
      foreach start [get_fanin -to $shared -startpoints_only -flat] {
        if {![dict exists $late_owners [file dirname [get_full_name $start]]]} {
          lappend starts $start
        }
      }
      if {[llength $starts] > 0} {
        lower [worst_path -from $starts -to $shared]
      }
    }

    if {$stage == 13 && [dict size $late] > 0} {
      lower [worst_path -from $late_cells -to [dict values $late]]
      foreach pin $pins {
        dict set late [get_full_name $pin] $pin
      }
      set pins [dict values $late]
    }

    if {$stage <= 12 && ![dict exists $::stage_cells $stage]} {
      fail "stage s$stage has no registers in u_event"
      continue
    }
    if {[llength $pins] == 0} {
      fail "stage s$stage has no endpoints"
      continue
    }
    if {$worst > 1e6} {
      fail "stage s$stage has no timed path to its endpoints"
      continue
    }
    dict set result $stage [list $worst [llength $pins] $worst_endpoint]
    puts "Stage s$stage: [llength $pins] endpoints, worst [format %.1f $worst] ps at $worst_endpoint"
  }

  foreach stage [dict keys $::stage_cells] {
    if {$stage < $::stage_first || $stage > 12} {
      fail "register stage s$stage lies outside s$::stage_first to s12"
    }
  }
  return $result
}

# Returns {spread low_stage low low_endpoint high_stage high high_endpoint}
# over the logic stages, or nothing if fewer than two were timed.
proc stage_spread {stages} {
  set logic {}
  dict for {stage figures} $stages {
    lassign $figures slack endpoints worst_endpoint
    if {$stage ni $::stage_reads} {
      lappend logic [list $stage $slack $worst_endpoint]
    }
  }
  if {[llength $logic] < 2} {
    return {}
  }
  set logic [lsort -real -index 1 $logic]
  lassign [lindex $logic 0] low_stage low low_endpoint
  lassign [lindex $logic end] high_stage high high_endpoint
  return [list [expr {$high - $low}] $low_stage $low $low_endpoint $high_stage $high $high_endpoint]
}
