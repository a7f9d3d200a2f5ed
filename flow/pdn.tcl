# ============================================================================
# pdn.tcl : power grid from the rails to the bump straps
# ============================================================================

source $::env(FLOW_DIR)/load.tcl

load_checkpoint taps

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2, and M5 and M6 straps at 5.4 um. The M7 straps, 5.4 um
# apart on each rail, bring the top mesh within 2.7 um of any point of an
# M6 strap.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# The M8 and M9 mesh has TOP_STRAPS straps of each rail in every bump pitch,
# 1.6 um wide. Each rail's bumps stand on a square grid of BUMP_PITCH and the
# other rail's grid is offset by half a pitch both ways, so an odd count puts
# a strap of the right rail under every bump column and row. The strap pitch
# is rounded to the nanometre, and the mesh is aligned on the bump column and
# row nearest the core's centre, so the straps under the bumps lie within
# 10 nm of the bump lattice.
set pitch   $::env(BUMP_PITCH)
set step    [expr {round($pitch / $::env(TOP_STRAPS) * $dbu) / double($dbu)}]
set spacing [expr {$step / 2 - 1.6}]
set width   [expr {double([$core dx]) / $dbu}]
set height  [expr {double([$core dy]) / $dbu}]
foreach {layer start size} [list M8 $::env(BUMP_OFFSET_Y) $height M9 $::env(BUMP_OFFSET_X) $width] {
  set anchor [expr {$start + $pitch * round(($size / 2 - $start) / $pitch)}]
  set offset [expr {$anchor - $step * floor($anchor / $step)}]
  add_pdn_stripe -grid core -layer $layer -width 1.6 -spacing $spacing -pitch $step -offset $offset
}

# Via arrays between M6 and M7 and between M8 and M9 are spread out, since
# pdngen's default arrays break the cut spacing rules there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 bars across their width. M5 straps over
# each macro reach them and join the core grid's M6, which runs on over
# the macros. The register files draw several milliwatts each on small
# outlines, so their M5 straps stand 1.08 um apart on each rail, which gives
# every supply bar five or more vias.
set rams     {}
set regfiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend rams $master
  } elseif {[string match fakeregfile* $master]} {
    lappend regfiles $master
  }
}

define_pdn_grid -name rams -macro -cells [lsort -unique $rams] -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe  -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

define_pdn_grid -name regfiles -macro -cells [lsort -unique $regfiles] -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe  -grid regfiles -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Register-file islands
# ----------------------------------------------------------------------------
# Every register file must have an M7 and an M8 strap of each rail across it.
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set crossing {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax] &&
            [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax]} {
          lappend crossing [[$wire getTechLayer] getName]
        }
      }
    }
    foreach layer {M7 M8} {
      if {$layer ni $crossing} {
        utl::error FLW 60 "no $layer strap of $net crosses [$inst getName]"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Connection
# ----------------------------------------------------------------------------
# Every instance must reach the straps on both supplies.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/$net.unconnected.rpt
}

save_checkpoint
