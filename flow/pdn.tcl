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
# Rails on M1 and M2, M5 and M6 straps at the platform's pitch, and sparse
# M7 straps that carry the bump straps down.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0

# M8 and M9 straps, 1.6 um wide, pass under every bump site. Each rail's
# bumps stand on a square grid of BUMP_PITCH, and the other rail's grid is
# offset by half a pitch both ways, so the straps alternate at half the
# pitch. The offsets, measured from the core corner, also put straps over
# the register file islands.
set pitch   $::env(BUMP_PITCH)
set spacing [expr {$pitch / 2 - 1.6}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing $spacing -pitch $pitch -offset $::env(BUMP_OFFSET_Y)
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing $spacing -pitch $pitch -offset $::env(BUMP_OFFSET_X)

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
# the macros. A macro grid of its own on M6 would stay inside the macro and
# miss the sparse M7 straps over a narrow register file.
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}

define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe  -grid macros -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Islands under the bump straps
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set covered 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M8 M9}} {
          continue
        }
        if {[$wire xMin] < [$box xMax] && [$box xMin] < [$wire xMax] &&
            [$wire yMin] < [$box yMax] && [$box yMin] < [$wire yMax]} {
          set covered 1
        }
      }
    }
  }
  if {!$covered} {
    utl::error FLW 60 "no M8 or M9 strap crosses [$inst getName]"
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
