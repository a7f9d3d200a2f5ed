# ============================================================================
# route.tcl : Change A routing of new and changed nets
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

set ::clock_tree_built 1
load_checkpoint timing
set_layers

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# The start database is opened beside the ECO's. A net is routed again
# when it is new or its pins differ from the start, and every other net
# keeps its wires and its guide. The wires' lengths and sizes are kept to
# count the nets that the router changes besides.
proc pins_of {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  lsort $pins
}

proc wire_shape {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  list [$wire getLength] [$wire length] [$wire count]
}

set start [odb::dbDatabase_create]
odb::read_db $start $::env(CHANGE_A_BASE)/recover/$design.odb
set release {}
foreach net [[[$start getChip] getBlock] getNets] {
  if {![$net isSpecial]} {
    dict set release [$net getName] [list [pins_of $net] [wire_shape $net]]
  }
}
odb::dbDatabase_destroy $start

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $release $name] || [lindex [dict get $release $name] 0] ne [pins_of $net]} {
    dict set changed $name $net
  }
}
utl::info FLW 801 "[dict size $changed] new or changed nets"

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------
# The untouched nets keep the release guides that the database holds. The
# incremental router reroutes only nets whose pins differ from those it
# saw when it started, and the edits were made in earlier sessions, so
# each changed net has one pin taken off before the start and put back
# inside the window. Its old wires go first. Note that the router does not
# count the untouched nets' guides as use of the grid (0.3% demand), so
# the new guides do not see congestion.
set held {}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    lappend held [list $iterm $net]
  }
}
global_route -start_incremental
foreach entry $held {
  lassign $entry iterm net
  $iterm connect $net
}
utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $out/congestion.rpt
set log [utl::teeStringEnd]
if {![regexp {rerouting ([0-9]+) nets} $log -> rerouted] || $rerouted != [dict size $changed]} {
  utl::error FLW 809 "the global router rerouted [expr {[info exists rerouted] ? $rerouted : 0}] of [dict size $changed] changed nets"
}

set unguided {}
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided $name
  }
}
if {[llength $unguided]} {
  utl::error FLW 802 "[llength $unguided] changed nets have no guide: [lrange $unguided 0 9]"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The routing stage's own options, read from its script
set file [open $::env(FLOW_DIR)/detail_route.tcl]
set text [read $file]
close $file
if {![regexp {\ndetailed_route((?:[^\n]*\\\n)*[^\n]*)} $text -> options]} {
  utl::error FLW 803 "detail_route.tcl holds no detailed_route command"
}
set route_options [subst [string map [list \\\n " "] $options]]
utl::info FLW 804 "detailed_route options: $route_options"

# The router can stop with DRT-1231 (a pin without access point) on nets
# that were not touched. Their wires are destroyed too, and routing runs
# again.
set_thread_count $::env(CHANGE_A_ROUTE_THREADS)
set access_nets {}
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_options} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 2 || ![regexp {DRT-1231} "$message\n$log"]} {
    utl::error FLW 805 "detailed_route failed: $message"
  }
  set nets {}
  foreach word [regexp -all -inline {[^\s:,'"()]+} "$message\n$log"] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [set iterm [$block findITerm $word]] ne "NULL"} {
      set net [$iterm getNet]
    }
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  if {![dict size $nets]} {
    utl::error FLW 806 "DRT-1231 names no routed net: $message"
  }
  utl::warn FLW 807 "DRT-1231, wires of [dict size $nets] untouched nets destroyed: [dict keys $nets]"
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
    dict set access_nets $name 1
  }
}
global_connect

set markers [drt::detailed_route_num_drvs]
if {$markers} {
  utl::error FLW 808 "$markers routing violations remain, in $out/route_drc.rpt"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $changed $name] || [dict exists $access_nets $name]} continue
  if {[lindex [dict get $release $name] 1] ne [wire_shape $net]} {
    lappend rerouted $name
  }
}
set file [open $out/nets.rpt w]
puts $file [format "%-44s %s" "Nets" Count]
puts $file [format "%-44s %d" "new or changed, routed again" [dict size $changed]]
puts $file [format "%-44s %d" "untouched, destroyed after DRT-1231" [dict size $access_nets]]
puts $file [format "%-44s %d" "untouched, changed by the router" [llength $rerouted]]
foreach {title names} [list "New or changed" [dict keys $changed] "Destroyed after DRT-1231" [dict keys $access_nets] "Changed by the router" $rerouted] {
  puts $file "\n$title"
  foreach name [lsort -dictionary $names] {
    puts $file $name
  }
}
close $file

save_checkpoint
