# ============================================================================
# eco.tcl : setup, hold and slew ECO on the routed database
# ============================================================================
# Two stages run this script. The ECO stage (ECO_MODE = repair) takes the
# detailed routing stage's database through ECO_ROUNDS repair rounds. The
# slew stage (ECO_MODE = slew) takes the ECO stage's result through one slew
# pass where pins are left over the slew limit. Each stage's rounds run in
# a session of their own: in R16's ECO stage, a slew pass in the session
# that had routed the repair round stopped on its first timing update with
# EST-0104 (inconsistent parasitics state), while the same pass in a new
# session on R15's routed database ran.

set_thread_count $::env(ECO_THREADS)

set design $::env(DESIGN)
set out    $::env(STAGE_DIR)
set mode   $::env(ECO_MODE)
# New cells and nets are named after the stage and the round that added
# them: eco1_hold3, pass1_slew0.
if {$mode eq "repair"} {
  set prefix eco
  set rounds $::env(ECO_ROUNDS)
  set first_db $::env(BUILD)/drt/$design.odb
  set first_guide $::env(BUILD)/grt/$design.guide
} elseif {$mode eq "slew"} {
  set prefix pass
  set rounds 1
  set first_db $::env(BUILD)/eco/$design.odb
  set first_guide $::env(BUILD)/eco/$design.guide
} else {
  utl::error FLW 428 "ECO_MODE is $mode, neither repair nor slew"
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# The same messages as in load.tcl are silenced.
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

# Sign-off reads the clock gates without the condition on their CLK to GCLK
# fall arc, so the stage reads run-time copies of the SEQ views without it.
# With the condition, a gate whose enable is held high (scan_en in the
# shift mode) leaves its registers untimed.
file mkdir $out/lib
proc liberty_view {path} {
  if {![string match *_SEQ_* [file tail $path]]} {
    return $path
  }
  set copy $::out/lib/[file tail $path]
  set file [open $path]
  set text [read $file]
  close $file
  regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  return $copy
}

define_corners ss tt ff
foreach corner {ss tt ff} libs {SS_LIBS TT_LIBS FF_LIBS} {
  foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner [liberty_view $lib]
  }
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc round_db {round} {
  if {$round == 0} {
    return $::first_db
  }
  return $::out/round$round.odb
}

# Any warning while the SDC is read stops the stage, as in load.tcl.
proc read_constraints {sdc} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 401 "SDC $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 402 "SDC $sdc gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# Nets that repair changes are estimated from placement, with the wire
# values that load.tcl fits to extraction. Without a source, repair took new
# nets as ideal (EST-0027) and the routed round lost setup.
proc read_parasitics {round} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::out/round$round.$corner.spef
  }
  est::set_parasitics_src placement
}

proc violators {side corner} {
  llength [find_timing_paths -path_delay $side -corner $corner \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max -1e-3]
}

proc slew_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -max_count 1000000
  regexp -all {VIOLATED} [sta::redirect_string_end]
}

# Setup at SS, hold at every corner and slew against Liberty at every
# corner, as sign-off judges them
proc figures {} {
  set row [list \
    [sta::worst_slack -max -corner ss] \
    [sta::total_negative_slack -max -corner ss] \
    [violators max ss]]
  foreach corner {ss tt ff} {
    lappend row [sta::worst_slack -min -corner $corner]
  }
  lappend row [violators min ff]
  foreach corner {ss tt ff} {
    lappend row [slew_violators $corner]
  }
  return $row
}

# ----------------------------------------------------------------------------
# Extraction session
# ----------------------------------------------------------------------------
# OpenRCX drops the router's patches from the wires that it reads, so each
# round's database is extracted in a session of its own, which also times
# the shift mode. The main session never extracts.
if {[info exists ::env(ECO_EXTRACT)]} {
  set round $::env(ECO_EXTRACT)
  read_db [round_db $round]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The rules hold one model, so every corner gets the same extraction.
  foreach corner {ss tt ff} {
    write_spef $out/round$round.$corner.spef
  }

  read_constraints $::env(SHIFT_SDC)
  read_parasitics $round
  set file [open $out/round$round.shift w]
  puts $file [figures]
  close $file
  exit
}

proc extract {round} {
  set log $::out/extract$round.log
  if {[catch {exec env ECO_EXTRACT=$round openroad -exit -no_splash -threads $::env(ECO_THREADS) \
         $::env(FLOW_DIR)/eco.tcl > $log 2>@1} message]} {
    utl::error FLW 403 "extraction of round $round failed, log in $log:\n$message"
  }
  set file [open $::out/round$round.shift]
  set shift [string trim [read $file]]
  close $file
  return $shift
}

# ----------------------------------------------------------------------------
# Routed database
# ----------------------------------------------------------------------------
read_db [round_db 0]
set block [ord::get_db_block]

foreach pattern $::env(REPAIR_DONT_USE) {
  set_dont_use [get_lib_cells */$pattern]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_wire_rc -signal -resistance 4.56e-2 -capacitance 2.19e-1
set_wire_rc -clock  -resistance 2.53e-2 -capacitance 1.67e-1

# Clock network
# The tree keeps its balance and the port registers their skew, so its nets
# and buffers are not touched, and registers and clock gates not resized.
# The marks are taken off while a database is written.
set_dont_use [get_lib_cells $::env(ECO_FIXED_CELLS)]
set clock_network {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lappend clock_network $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match $::env(ECO_CLOCK_BUFFERS) [[$inst getMaster] getName]]} {
      lappend clock_network $inst
    }
  }
}
proc keep_clock_network {flag} {
  foreach object $::clock_network {
    $object setDoNotTouch $flag
  }
}
keep_clock_network 1
utl::info FLW 415 "[llength $clock_network] clock nets and buffers kept"

read_constraints $::env(SDC_FILE)
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set log [utl::teeStringEnd]
if {[string trim $log] ne ""} {
  utl::error FLW 404 "check_setup is not clean:\n$log"
}

set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)

# Detailed routing takes the routing stage's own options, read from its
# script, so that a change there reaches the ECO too.
set file [open $::env(FLOW_DIR)/detail_route.tcl]
set text [read $file]
close $file
if {![regexp {\ndetailed_route((?:[^\n]*\\\n)*[^\n]*)} $text -> options]} {
  utl::error FLW 405 "detail_route.tcl holds no detailed_route command"
}
set route_options [subst [string map [list \\\n " "] $options]]
utl::info FLW 406 "detailed_route options: $route_options"

# ----------------------------------------------------------------------------
# Snapshots
# ----------------------------------------------------------------------------
proc cell_snapshot {} {
  set cells {}
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# ----------------------------------------------------------------------------
# Leftover hold endpoints
# ----------------------------------------------------------------------------
# repair_timing -hold can stop with a few endpoints left (RSZ-0064). Each
# gets a delay cell ahead of its own pin, where setup at SS leaves room.
# Each find_timing_paths frees the path ends of the call before, so the
# endpoints' names and slacks are read out before the setup of any of them
# is looked up: the first clean build crashed here (signal 11) on the ends
# of a freed search. Path slacks come in seconds, and are taken to ps.
proc mend_hold {round} {
  set mended 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 5] {
      set pin [$end pin]
      if {[$pin is_top_level_port]} continue
      lappend ends [list [get_full_name $pin] [expr {[$end slack] * 1e12}]]
    }
    set inserted 0
    foreach end $ends {
      lassign $end name hold
      set pin [get_pins $name]
      set setup 1e30
      foreach path [find_timing_paths -path_delay max -to $pin -corner ss] {
        set setup [expr {[$path slack] * 1e12}]
      }
      if {$setup < $::env(ECO_HOLD_SETUP_ROOM)} {
        utl::warn FLW 407 "$name has [format %.1f $hold] ps of hold with [format %.1f $setup] ps of setup, left"
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
        -buffer_name ${::prefix}${round}_hold$mended -net_name ${::prefix}${round}_hold_net$mended
      utl::info FLW 416 "$name: [format %.1f $hold] ps of hold, [format %.1f $setup] ps of setup, delay cell ${::prefix}${round}_hold$mended"
      incr mended
      incr inserted
    }
    if {!$inserted} break
  }
  utl::info FLW 408 "$mended delay cells inserted at hold endpoints"
}

# repair_design judges slew on its own wire estimate, which falls short of
# the extracted RC on long wires of the lower layers: R15's first ECO round
# left seven load pins at 321 to 390 ps, on nets of 35 to 85 um that repair
# had passed. Each net with a pin over the limit less repair's margin, at
# any corner, gets a buffer halfway between its driver and those pins,
# which then hang on the buffer. The margin allows for routing again, which
# took one pin from under the margin to 321.5 ps. The limit is Liberty's
# 320 ps, tightened for the search alone. The clock network stays as the
# tree left it. A pin that is not on a net with a driving pin stops the
# stage.
#
# A midpoint on a macro or its halo has no row. In R15 four of the seven
# midpoints lay on the state macro, and legalization moved each buffer to
# the macro's west side, so that the BUFx2 east of it drove 35 um of wire
# to its buffer (384.7 ps at SS). Such a net gets a buffer where the line
# from driver to pins enters the halo and one where it leaves it, so that
# the wire over the macro has a mend buffer at its head, and each buffer
# that would stand within ECO_SLEW_SPAN of the driver or of the pins is
# left out.
proc macro_boxes {} {
  set units [$::block getDbUnitsPerMicron]
  set halo $::env(MACRO_HALO)
  set boxes {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list \
      [expr {[$box xMin] / double($units) - $halo}] [expr {[$box yMin] / double($units) - $halo}] \
      [expr {[$box xMax] / double($units) + $halo}] [expr {[$box yMax] / double($units) + $halo}]]
  }
  return $boxes
}

# Buffer locations from driver (x0 y0) to pins (x1 y1), in um, nearest the
# driver first.
proc slew_buffer_points {x0 y0 x1 y1} {
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$xm <= $bx0 || $xm >= $bx1 || $ym <= $by0 || $ym >= $by1} continue
    # The line's parameters where it enters and leaves the box
    set enter 0.0
    set leave 1.0
    foreach p [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] q0 [list $x0 $y0] lo [list $bx0 $by0] hi [list $bx1 $by1] {
      if {abs($p) < 1e-9} continue
      set ta [expr {($lo - $q0) / $p}]
      set tb [expr {($hi - $q0) / $p}]
      if {$ta > $tb} {
        lassign [list $ta $tb] tb ta
      }
      set enter [expr {max($enter, $ta)}]
      set leave [expr {min($leave, $tb)}]
    }
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set points {}
    foreach t [list $enter $leave] {
      if {$t * $length < $::env(ECO_SLEW_SPAN) || (1.0 - $t) * $length < $::env(ECO_SLEW_SPAN)} continue
      lappend points [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    }
    if {[llength $points]} {
      return $points
    }
  }
  return [list [list $xm $ym]]
}

proc mend_slew {round} {
  set limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set_max_transition $limit [current_design]
  set over {}
  foreach corner {ss tt ff} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner -max_count 1000000
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
      set iterm [$::block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {[ \\[ ] \\]} $name]]
      }
      if {$iterm eq "NULL"} {
        utl::error FLW 420 "slew over the limit at $name, which is no instance pin"
      }
      set net [$iterm getNet]
      set loads {}
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      } else {
        set loads [list $iterm]
      }
      foreach load $loads {
        dict set over [$net getName] [string cat [[$load getInst] getName] / [[$load getMTerm] getName]] $load
      }
    }
  }
  set_max_transition 320 [current_design]

  set units [$::block getDbUnitsPerMicron]
  set mended 0
  dict for {name pins} $over {
    set net [$::block findNet $name]
    if {[$net isDoNotTouch]} {
      utl::warn FLW 424 "$name is part of the clock network, [dict size $pins] pins near the slew limit left"
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 421 "net $name has a pin over the slew limit and no driving instance pin"
    }
    lassign [$driver getAvgXY] -> x0 y0
    set x 0.0
    set y 0.0
    dict for {pin load} $pins {
      lassign [$load getAvgXY] -> x1 y1
      set x [expr {$x + $x1}]
      set y [expr {$y + $y1}]
    }
    set count [dict size $pins]
    set points [slew_buffer_points [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
      [expr {$x / $count / $units}] [expr {$y / $count / $units}]]
    # The buffer nearest the pins is inserted first, and each one nearer the
    # driver then takes the input of the one before it.
    # Pins are found by their database names, since get_pins would read
    # the escaped brackets of a bus register's name as a pattern.
    set loads {}
    foreach pin [dict keys $pins] {
      set found [sta::find_pin $pin]
      if {$found eq "NULL"} {
        utl::error FLW 426 "load pin $pin of net $name is not in the timing graph"
      }
      lappend loads $found
    }
    foreach point [lreverse $points] {
      set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins $loads \
        -location $point -buffer_name ${::prefix}${round}_slew$mended -net_name ${::prefix}${round}_slew_net$mended]
      if {$buffer eq "NULL"} {
        utl::error FLW 427 "no buffer inserted on net $name"
      }
      utl::info FLW 422 [format "%s: %d pins over the slew limit, buffer %s at %.1f %.1f um" \
        $name $count [get_full_name $buffer] {*}$point]
      set loads [get_pins -of_objects $buffer -filter "direction == input"]
      incr mended
    }
  }
  utl::info FLW 423 "$mended slew buffers inserted"
}

# Hold cells are kept from setup repair, which would otherwise trade them
# for faster buffers and leave hold to be repaired again: R10a
# resized a ring hold chain's cell to BUFx4 for a crossing path, and hold
# repair then put a new cell at the chain's head, 11 ps past the setup of
# that path.
proc keep_hold_cells {flag} {
  foreach inst [$::block getInsts] {
    foreach pattern $::env(HOLD_CELLS) {
      if {[string match [lindex [split $pattern /] end] [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $flag
        break
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# An ECO's detailed_route can stop with DRT-1231 (a pin without an access
# point) on nets that were not touched. Their wires are destroyed as well
# and routing runs again.
proc route {} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::route_options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231} "$message\n$log"]} {
      utl::error FLW 409 "detailed_route failed: $message"
    }
    set nets {}
    foreach word [regexp -all -inline {[^\s:,'"()]+} "$message\n$log"] {
      set net [$::block findNet $word]
      if {$net eq "NULL" && [set iterm [$::block findITerm $word]] ne "NULL"} {
        set net [$iterm getNet]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
    if {![dict size $nets]} {
      utl::error FLW 410 "DRT-1231 names no routed net: $message"
    }
    utl::warn FLW 411 "DRT-1231, wires of [dict size $nets] nets destroyed: [dict keys $nets]"
    dict for {name net} $nets {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::error FLW 412 "detailed_route still fails after $attempt attempts"
}

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------
# Reads a guide file into a dict of net name -> guide lines.
proc read_guide_file {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set guides {}
  set net ""
  set body {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {$net eq ""} {
      set net $line
    } elseif {$line eq "("} {
      set body {}
    } elseif {$line eq ")"} {
      dict set guides $net $body
      set net ""
    } else {
      lappend body $line
    }
  }
  if {$net ne ""} {
    utl::error FLW 419 "guide file $path ends inside net $net"
  }
  return $guides
}

# Writes a guide file that takes the new guide for each changed net and for
# each net that the old file lacks, and the old guide for every other net.
# Returns the count of nets that keep their old guide.
proc merge_guides {old_path new_path changed out_path} {
  set old [read_guide_file $old_path]
  set new [read_guide_file $new_path]
  set kept 0
  set file [open $out_path w]
  dict for {net body} $new {
    if {![dict exists $changed $net] && [dict exists $old $net]} {
      set body [dict get $old $net]
      incr kept
    }
    puts $file "$net\n(\n[join $body \n]\n)"
  }
  close $file
  return $kept
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Repair on the extracted parasitics of the round before; the cells and
# nets that it adds carry the new round's number.
proc repair_round {round} {
  # The global router can't run incrementally through the repair: it stops
  # repair_timing with GRT-0703, even with the routing stage's guides read
  # in (R9, and a trial on R9's routed database).
  #
  # The scan-enable tree is a constant under the func mode's case analysis,
  # and repair_design skips it then, while sign-off judges its slew in
  # both modes (R10a left its 12 pins over the limit).
  unset_case_analysis $::scan_enable
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  mend_slew $round
  set_case_analysis 0 $::scan_enable

  keep_hold_cells 1
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  keep_hold_cells 0

  # scan_en is released for hold, so that shift paths are repaired too.
  # Hold repair left a crossing path 11 ps short of setup in R10a's
  # round, though it was told to leave 50 ps, so setup is repaired again
  # afterwards with the hold cells kept.
  unset_case_analysis $::scan_enable
  unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  set_case_analysis 0 $::scan_enable

  keep_hold_cells 1
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  keep_hold_cells 0

  unset_case_analysis $::scan_enable
  mend_hold $round
  set_case_analysis 0 $::scan_enable
}

# ----------------------------------------------------------------------------
# Rounds
# ----------------------------------------------------------------------------
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
set slew_pass [expr {$mode eq "slew"}]
set macro_boxes [macro_boxes]
set table {}
set violations {0}
set taken 0
set guide_file $first_guide
set guides [list $guide_file]

for {set round 0} {1} {incr round} {
  set shift [extract $round]
  read_parasitics $round
  set row [figures]
  lappend table [list $round {*}$row {*}[lrange $shift 3 5]]
  utl::info FLW 413 [format "round %d: setup %.1f ps, hold %.1f %.1f %.1f ps, slew %d %d %d, shift hold %.1f %.1f %.1f ps" \
    $round {*}[lindex $row 0] {*}[lrange $row 3 5] {*}[lrange $row 7 9] {*}[lrange $shift 3 5]]

  # A repair round is taken when its routing is clean and its worst slack,
  # setup at SS or hold at any corner in either mode, is better than the
  # round taken before it. A slew pass is taken when its routing is clean,
  # it leaves fewer pins over the slew limit than the database it started
  # from and it brings no new miss of setup or hold.
  set worst [tcl::mathfunc::min [lindex $row 0] {*}[lrange $row 3 5] {*}[lrange $shift 3 5]]
  set slew [expr {[lindex $row 7] + [lindex $row 8] + [lindex $row 9]}]
  if {$round == 0} {
    set best $worst
    set best_slew $slew
  } elseif {[lindex $violations $round] == 0 && ($slew_pass
              ? $slew < $best_slew && $worst >= min($best, 0.0) : $worst > $best)} {
    set taken $round
    set best $worst
    set best_slew $slew
  } else {
    utl::warn FLW 417 [format "round %d (worst slack %.1f ps, %d pins over the slew limit, %d routing markers) is not taken" \
      $round $worst $slew [lindex $violations $round]]
  }

  set timed [expr {$worst >= 0}]
  if {$round == $rounds || ($timed && $slew == 0)} {
    break
  }

  # The slew pass mends slew alone, on a database that meets setup and hold,
  # and is routed as a round is. On R15's routed database a pass that kept
  # the wires of unchanged nets left 269 routing markers after two of the
  # router's iterations (M1 and M2 spacing, which the iterations did not
  # lower) and stopped on DRT-1231.
  if {$slew_pass && !$timed} {
    utl::warn FLW 429 "the ECO's result misses setup or hold, so no slew pass"
    break
  }

  set cells_before [cell_snapshot]
  set nets_before  [net_snapshot]
  remove_fillers
  if {$slew_pass} {
    unset_case_analysis $scan_enable
    mend_slew [expr {$round + 1}]
    set_case_analysis 0 $scan_enable
  } else {
    repair_round [expr {$round + 1}]
  }

  # Only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Routing again
  # The router's incremental pass stopped on pins of untouched nets without
  # access points (DRT-1231, R8a and R8d), and a layout routed again from a
  # new global route lost 70.7 ps of setup (R9). After a repair round every
  # wire is therefore removed and the whole layout routed again, each net
  # on a guide: the guide of the round before where the net and its cells
  # are unchanged, a new global route's where repair changed its pins or
  # moved or resized one of its cells.
  set changed {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  set next [expr {$round + 1}]
  global_route \
    -congestion_iterations 50 \
    -congestion_report_file $out/congestion$next.rpt
  write_guides $out/round$next.new.guide
  set kept [merge_guides $guide_file $out/round$next.new.guide $changed $out/round$next.guide]
  set guide_file $out/round$next.guide
  lappend guides $guide_file
  read_guides $guide_file

  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    utl::error FLW 418 "[llength $unguided] nets have no guide: [lrange $unguided 0 9]"
  }
  utl::info FLW 414 "round $next[expr {$slew_pass ? ", a slew pass" : ""}]: [dict size $changed] nets changed and take new guides, $kept keep theirs, every net routed again"

  route
  global_connect
  keep_clock_network 0
  write_db [round_db [expr {$round + 1}]]
  keep_clock_network 1

  lappend violations [drt::detailed_route_num_drvs]
}

# ----------------------------------------------------------------------------
# Figures by round
# ----------------------------------------------------------------------------
set report [open $out/rounds.rpt w]
puts $report [format "%-6s %9s %10s %6s   %8s %8s %8s %6s   %5s %5s %5s   %8s %8s %8s   %7s" \
  round "setup ss" "tns ss" ends "hold ss" "hold tt" "hold ff" "ff" "slew" "" "" "shift" "" "" routing]
puts $report [format "%-6s %9s %10s %6s   %8s %8s %8s %6s   %5s %5s %5s   %8s %8s %8s   %7s" \
  "" ps ps "" ps ps ps ends ss tt ff "hold ss" "hold tt" "hold ff" markers]
foreach row $table count $violations {
  lassign $row round setup tns setup_ends hold_ss hold_tt hold_ff hold_ends slew_ss slew_tt slew_ff shift_ss shift_tt shift_ff
  puts $report [format "%-6d %9.1f %10.1f %6d   %8.1f %8.1f %8.1f %6d   %5d %5d %5d   %8.1f %8.1f %8.1f   %7d" \
    $round $setup $tns $setup_ends $hold_ss $hold_tt $hold_ff $hold_ends $slew_ss $slew_tt $slew_ff $shift_ss $shift_tt $shift_ff $count]
}
if {$slew_pass} {
  puts $report "round 0 is the ECO stage's result, round 1 the slew pass"
}
puts $report "taken: round $taken"
close $report
puts [exec cat $out/rounds.rpt]

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
write_sdc $out/$design.sdc
keep_clock_network 0
if {$taken == $round} {
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
  write_db $out/$design.odb
} else {
  file copy -force [round_db $taken] $out/$design.odb
}
# The slew stage routes on the taken round's guides.
file copy -force [lindex $guides $taken] $out/$design.guide
