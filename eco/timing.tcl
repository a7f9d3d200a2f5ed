# ============================================================================
# timing.tcl : Change A repair on the new cells only
# ============================================================================

set script [file normalize [info script]]
source $::env(FLOW_DIR)/load.tcl
source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
set mode [expr {[info exists ::env(CHANGE_A_MODE)] ? $::env(CHANGE_A_MODE) : "func"}]
if {$mode eq "shift"} {
  set ::env(SDC_FILE) $::env(SHIFT_SDC)
  load_checkpoint timing
} else {
  load_checkpoint insert
}
set_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Release nets and cells
# ----------------------------------------------------------------------------
# The start database is opened beside the ECO's. A net is untouched when
# it has the same pins in both, and only untouched nets keep the release's
# extracted parasitics.
set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHANGE_A_BASE)/recover/$design.odb
set start_block [[$start getChip] getBlock]
set release_cells {}
foreach inst [$start_block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set release_nets {}
foreach net [$start_block getNets] {
  if {![$net isSpecial]} {
    dict set release_nets [$net getName] [pins_of $net]
  }
}
odb::dbDatabase_destroy $start

set untouched {}
set new_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $release_nets $name]} {
    lappend new_nets $net
  } elseif {[dict get $release_nets $name] eq [pins_of $net]} {
    dict set untouched $name 1
  }
}
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $release_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
utl::info FLW 701 "[llength $new_cells] new cells, [llength $new_nets] new nets, [expr {[dict size $release_nets] - [dict size $untouched]}] release nets changed or gone"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every net is first estimated from placement, with the wire values that
# load.tcl fits to extraction. The release's extraction then replaces the
# estimate on untouched nets, from a copy of its SPEF without the others.
proc filter_spef {in out keep} {
  set source [open $in]
  set target [open $out w]
  set names {}
  set section header
  set skip 0
  while {[gets $source line] >= 0} {
    if {$section eq "header" && [string match "\*NAME_MAP*" $line]} {
      set section map
    } elseif {$section eq "map" && [regexp {^\*([0-9]+)\s+(\S+)} $line -> index name]} {
      dict set names $index [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET\s+\*([0-9]+)} $line -> index]} {
      set section nets
      set skip [expr {![dict exists $keep [dict get $names $index]]}]
    }
    if {!$skip} {
      puts $target $line
    }
    if {$skip && [string match "\*END*" $line]} {
      set skip 0
    }
  }
  close $source
  close $target
}

# Coupling to a net whose section was left out is dropped with a warning
# each (STA-1650), about a thousand of them.
suppress_message STA 1650
estimate_parasitics -placement
set kept_spef $out/release_untouched.spef
if {$mode ne "shift"} {
  set keep {}
  foreach name [dict keys $untouched] {
    dict set keep [string map {\\ ""} $name] 1
  }
  filter_spef $::env(CHANGE_A_BASE)/recover/$design.spef $kept_spef $keep
}
read_spef -corner ss $kept_spef
read_spef -corner ff $kept_spef
est::set_parasitics_src placement

# ----------------------------------------------------------------------------
# New paths
# ----------------------------------------------------------------------------
# A path is new when it passes a pin of a new cell or ends on a register
# that the patch changed.
set through {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set file [open $::env(BUILD)/registers/registers.rpt]
foreach line [split [read $file] \n] {
  if {[llength $line] == 4 && [lindex $line 3] eq "changed"} {
    lappend through [get_pins [string map {[ \\[ ] \\]} [lindex $line 0]]/[lindex $line 2]]
  }
}
close $file

proc worst {side corner} {
  set paths [find_timing_paths -through $::through -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return [list "" ""]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Rows of the worst new paths. A negative slack is kept in ::negative.
set negative {}
proc report_new {label} {
  set rows {}
  foreach {side corner} {max ss max ff min ss min ff} {
    lassign [worst $side $corner] slack endpoint
    if {$label eq "repaired" && $slack ne "" && $slack < 0} {
      lappend ::negative "$::mode [expr {$side eq "max" ? "setup" : "hold"}] [string toupper $corner] [format %.1f $slack] ps at $endpoint"
    }
    lappend rows [format "%-8s %-6s %-4s %-4s %9s  %s" $label $::mode [expr {$side eq "max" ? "setup" : "hold"}] $corner \
      [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $endpoint]
  }
  return $rows
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# The shift mode's session only reports. It runs after the repair below,
# on its database.
if {$mode eq "shift"} {
  set file [open $out/new_paths.shift.rpt w]
  puts $file [join [report_new repaired] \n]
  close $file
  report_checks -through $through -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.shift.rpt
  report_checks -through $through -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.shift.rpt
  if {[llength $negative]} {
    utl::error FLW 707 "new paths fail: [join $negative {; }]"
  }
  exit
}

# ----------------------------------------------------------------------------
# Release objects held
# ----------------------------------------------------------------------------
# Every release cell and every net of the start database is marked, so
# that repair sizes, buffers and delays only new cells on new nets. The
# marks are taken off again before the database is written. Release flops
# stay unmarked, because repair cannot buffer a new net whose loads
# include a marked pin (RSZ-3006), and the new cones end on flops. They
# are kept at their size as in the release's ECO, by leaving their masters
# out of repair.
set_dont_use [get_lib_cells $::env(ECO_FIXED_CELLS)]
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $release_cells [$inst getName]] && ![[$inst getMaster] isSequential]} {
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [dict exists $release_nets [$net getName]]} {
    lappend held $net
  }
}
proc hold_release {flag} {
  foreach object $::held {
    $object setDoNotTouch $flag
  }
}
hold_release 1

set before [report_new inserted]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc estimate {} {
  estimate_parasitics -placement
  read_spef -corner ss $::kept_spef
  read_spef -corner ff $::kept_spef
}

# Pins of the new cells, the repair's own among them
proc new_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::release_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is released for slew and hold, so that the new links of the
# chains are repaired too, as in the release.
set scan_enable [get_ports $::env(SCAN_ENABLE_PORT)]
unset_case_analysis $scan_enable
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 $scan_enable

repair_timing -setup -setup_margin $::env(CHANGE_A_SETUP_MARGIN)

unset_case_analysis $scan_enable
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_case_analysis 0 $scan_enable

legalize $release_cells
estimate

# ----------------------------------------------------------------------------
# Leftover hold ends
# ----------------------------------------------------------------------------
# Repair leaves some hold ends, as in the release's ECO (RSZ-0064), and
# legalizing its cells moves others. Each one on a new net takes a delay
# cell ahead of its own pin, where setup at SS leaves room, on the placed
# cells.
set through [new_pins]
unset_case_analysis $scan_enable
set mended 0
foreach corner {ff ss} {
  set ends {}
  foreach end [find_timing_paths -through $through -path_delay min -corner $corner -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  foreach end $ends {
    lassign $end name hold
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[dict exists $release_nets [$net getName]]} {
      utl::warn FLW 704 "$name: [format %.1f $hold] ps of hold at [string toupper $corner] on a release net, left"
      continue
    }
    set setup 1e30
    foreach path [find_timing_paths -path_delay max -to $pin -corner ss] {
      set setup [get_property $path slack]
    }
    if {$setup < $::env(ECO_HOLD_SETUP_ROOM)} {
      utl::warn FLW 705 "$name: [format %.1f $hold] ps of hold with [format %.1f $setup] ps of setup, left"
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
      -buffer_name change_a_hold${mended}_ -net_name change_a_hold_net${mended}_
    utl::info FLW 706 "$name: [format %.1f $hold] ps of hold at [string toupper $corner], delay cell change_a_hold$mended"
    incr mended
  }
}
set_case_analysis 0 $scan_enable

if {$mended} {
  legalize $release_cells
  estimate
}
set through [new_pins]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set after [report_new repaired]
report_checks -through $through -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -through $through -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Every release cell keeps its master and its place.
set changes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} continue
  if {[dict get $release_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changes $name
  }
}
if {[llength $changes]} {
  utl::error FLW 702 "[llength $changes] release cells resized or moved: [lrange $changes 0 9]"
}

hold_release 0
save_checkpoint

if {[catch {exec env CHANGE_A_MODE=shift openroad -exit -no_splash -threads $::env(THREADS) \
       $script > $out/shift.log 2>@1} message]} {
  utl::error FLW 703 "shift mode timing failed, log in $out/shift.log:\n$message"
}

set file [open $out/new_paths.rpt w]
puts $file [format "%-8s %-6s %-4s %-4s %9s  %s" Step Mode Kind Corn "Slack ps" Endpoint]
puts $file [join [concat $before $after] \n]
close $file
exec cat $out/new_paths.shift.rpt >> $out/new_paths.rpt
puts [exec cat $out/new_paths.rpt]

if {[llength $negative]} {
  utl::error FLW 707 "new paths fail: [join $negative {; }]"
}
