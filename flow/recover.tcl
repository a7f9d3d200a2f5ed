# ============================================================================
# recover.tcl : slower flavours on the event pipeline's fastest stages
# ============================================================================
# The event pipeline's logic stages must lie within 95 ps of each other in
# worst setup slack (Wicker-TGE statement of work, Targets). Setup repair
# only raises slow stages, and on the netlist of R11 stages 10 to 12 came
# out up to 230 ps above the slowest. Cells that only those stages' paths
# use move to a slower threshold flavour (SLVT to LVT, LVT to RVT) until
# each stage lies within RECOVER_SPREAD of the slowest. The flavours share
# footprint and pins, so no cell moves and no wire changes; leakage falls,
# and hold only gains. A trial on R11's final layout brought the spread
# from 230.3 to 84.0 ps with 250 swaps, setup unchanged at +16.5 ps.

source $::env(FLOW_DIR)/load.tcl

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------
# OpenRCX drops the router's patches from the wires that it reads, so the
# routed database is extracted in a session of its own, as in the ECO.
if {[info exists ::env(RECOVER_EXTRACT)]} {
  read_db $::env(BUILD)/slew/$design.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$design.spef
  exit
}
if {[catch {exec env RECOVER_EXTRACT=1 openroad -exit -no_splash -threads $::env(THREADS) \
       $::env(FLOW_DIR)/recover.tcl > $out/extract.log 2>@1} message]} {
  utl::error FLW 501 "extraction failed, log in $out/extract.log:\n$message"
}

set ::clock_tree_built 1
load_checkpoint slew
read_spef -corner ss $out/$design.spef
read_spef -corner ff $out/$design.spef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# The stages, their endpoints and their worst slacks are those of the
# stage-balance check (checks/event_stages.tcl), so that the stage aims at
# the figure that the check judges. A problem that the check would report
# stops the stage here.
proc fail {message} {
  utl::error FLW 502 "event stages: $message"
}
source $::env(RECOVER_STAGES)

proc stage_slacks_now {} {
  set slacks [dict create]
  dict for {stage figures} [stage_slacks] {
    if {$stage ni $::stage_reads} {
      dict set slacks $stage [lindex $figures 0]
    }
  }
  return $slacks
}

proc show {label slacks} {
  set row {}
  foreach stage [lsort -integer [dict keys $slacks]] {
    lappend row "s$stage [format %.1f [dict get $slacks $stage]]"
  }
  utl::info FLW 503 "$label: [join $row {, }]"
}

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
# Each pass takes the cells in the fan-in of the stages above the limit
# whose worst slack is at least the pass's threshold over the limit, and
# moves each one flavour slower. The thresholds fall from pass to pass, so
# that a path's cells slow down a few at a time.
proc slower {ref} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $ref -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $ref -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

# Slew and capacitance as the ECO left them, so that only what the swaps
# change is judged
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      dict set found $pin $slack
    }
  }
  return [list $found $text]
}
lassign [electrical_violators] electrical_before text_before
if {[dict size $electrical_before]} {
  utl::warn FLW 509 "the ECO left [dict size $electrical_before] slew or capacitance violations, judged again after the swaps:\n$text_before"
}

set slacks [stage_slacks_now]
show "before" $slacks
set low [tcl::mathfunc::min {*}[dict values $slacks]]
set limit [expr {$low + $::env(RECOVER_SPREAD)}]
utl::info FLW 504 [format "slowest stage %.1f ps, limit %.1f ps" $low $limit]

set swapped {}
foreach step $::env(RECOVER_STEPS) {
  set ends {}
  dict for {stage slack} $slacks {
    if {$slack > $limit} {
      lappend ends {*}[dict get $::stage_pins $stage]
    }
  }
  if {![llength $ends]} break
  set threshold [expr {$limit + $step}]
  set chosen {}
  foreach cell [get_fanin -to $ends -only_cells -flat] {
    set ref [get_property $cell ref_name]
    if {[regexp {^(SDF|DFF|ASYNC|ICG|BUF|HB|TIE)} $ref]} continue
    set new [slower $ref]
    if {$new eq "" || [get_lib_cells -quiet */$new] eq ""} continue
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst >= $threshold} {
      lappend chosen [list $cell $ref $new]
    }
  }
  foreach entry $chosen {
    lassign $entry cell ref new
    replace_cell $cell $new
    lappend swapped [list [get_full_name $cell] $ref $new]
  }
  set slacks [stage_slacks_now]
  show [format "threshold %.1f ps, %d cells" $threshold [llength $chosen]] $slacks
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set high [tcl::mathfunc::max {*}[dict values $slacks]]
set now  [tcl::mathfunc::min {*}[dict values $slacks]]
utl::info FLW 505 [format "%d cells moved to a slower flavour, stages %.1f to %.1f ps, spread %.1f ps, worst setup %.1f ps" \
  [llength $swapped] $now $high [expr {$high - $now}] [sta::worst_slack -max -corner ss]]
# A swap changes the input capacitance on nets that other stages share, so
# the slowest stage can move by a fraction of a picosecond. A larger fall
# means that a swapped cell lies on its paths.
if {$now < $low - 1.0} {
  utl::error FLW 506 [format "the slowest stage fell from %.1f to %.1f ps" $low $now]
}
if {[sta::worst_slack -max -corner ss] < 0} {
  utl::error FLW 507 "setup at SS is negative after the swaps"
}
# A violation that the ECO left fails here only if the swaps make it worse.
lassign [electrical_violators] electrical_after text_after
dict for {pin slack} $electrical_after {
  if {![dict exists $electrical_before $pin] || $slack < [dict get $electrical_before $pin] - 1.0} {
    utl::error FLW 508 "the swaps left slew or capacitance violations:\n$text_after"
  }
}

set file [open $out/swaps.rpt w]
puts $file [format "%-60s %-28s %s" Cell From To]
foreach entry $swapped {
  puts $file [format "%-60s %-28s %s" {*}$entry]
}
close $file

save_checkpoint
