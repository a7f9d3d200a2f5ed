# ============================================================================
# fingerprint.tcl : a stage database's fingerprint, for comparing builds
# ============================================================================
# Reads one database (FINGERPRINT_ODB) and prints one line of figures and
# hashes: cells, nets, placed standard-cell area, routed wire length and
# vias, and the sha1 of each section of a DEF written from it, each with its
# lines sorted, so that two builds compare section by section. Nothing is
# timed here: the worst slacks come from each stage's own log.

set odb  $::env(FINGERPRINT_ODB)
set name $::env(FINGERPRINT_NAME)
set tmp  $::env(FINGERPRINT_TMP)

read_db $odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cells 0
set area 0
foreach inst [$block getInsts] {
  incr cells
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
}

set nets  [llength [$block getNets]]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

file mkdir $tmp
set def $tmp/$name.def
write_def $def

# Each DEF section's lines, sorted and hashed. DEF statements of a section
# span lines, so the hash is over the sorted lines, not the statements.
set sections {}
foreach section {DIEAREA ROW TRACKS PINS COMPONENTS SPECIALNETS NETS} {
  if {$section in {DIEAREA ROW TRACKS}} {
    # A section that a stage has not made yet (rows before the floorplan)
    # hashes as empty, da39a3ee5e6b.
    set hash [lindex [exec sh -c "grep -E '^$section ' $def | sort | sha1sum"] 0]
  } else {
    set hash [lindex [exec awk -v s=$section {$1 == s && $NF == ";" {on = 1; next} $1 == "END" && $2 == s {on = 0} on} $def | sort | sha1sum] 0]
  }
  lappend sections "[string tolower $section]=[string range $hash 0 11]"
}

# Routed wire length and vias, from the NETS section: each ROUTED or NEW
# statement is a layer and a run of points, '*' repeating the point before,
# with a via name after a point.
set wiring [exec awk {
  $1 == "NETS" && $NF == ";" {on = 1; next}
  $1 == "END" && $2 == "NETS" {on = 0}
  !on {next}
  {
    for (i = 1; i <= NF; i++) {
      t = $i
      if (t == "-" || t == "+" || t == ";") {
        route = 0; continue
      }
      if (t == "ROUTED" || t == "NEW" || t == "FIXED" || t == "COVER") {
        route = 1; have = 0; i++; continue
      }
      if (!route) continue
      if (t == "RECT") {
        while ($i != ")") i++
        continue
      }
      if (t == "MASK" || t == "STYLE" || t == "SHAPE" || t == "TAPERRULE") {
        i++; continue
      }
      if (t == "(") {
        x = (($(i+1) == "*") ? px : $(i+1)) + 0
        y = (($(i+2) == "*") ? py : $(i+2)) + 0
        if (have) { len += (x > px ? x - px : px - x) + (y > py ? y - py : py - y) }
        px = x; py = y; have = 1
        while ($i != ")") i++
        continue
      }
      if (t != "TAPER" && t != "VIRTUAL") vias++
    }
  }
  END { printf "%.0f %.0f\n", len, vias }
} $def]
lassign $wiring length vias
file delete $def

puts [format "FINGERPRINT %-16s cells=%d nets=%d area_um2=%.3f routed_nets=%d wire_um=%.3f vias=%d %s" \
  $name $cells $nets [expr {double($area) / $dbu / $dbu}] $routed [expr {double($length) / $dbu}] $vias [join $sections " "]]
