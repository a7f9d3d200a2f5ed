# ============================================================================
# load.tcl : libraries, corners and checkpoint loading
# ============================================================================

set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set out    $::env(STAGE_DIR)
set db     [ord::get_db]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
define_corners ss ff

# The kit's Liberty has timing groups on output pins, and the macro views
# are read once a corner. The FF view of the RVT SIMPLE cells (release
# 250407) adds an unconditional XOR arc that the SS view lacks. Its
# conditional arcs match, so the warning for it is silenced too.
suppress_message STA 1212
suppress_message STA 1140
suppress_message STA 1111

foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------
proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Any warning while the SDC is read (a name that matches nothing, above all)
# stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "SDC $::env(SDC_FILE) failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "SDC $::env(SDC_FILE) gave [llength $warnings] warnings:\n[join $warnings \n]"
  }
}

# Repair follows the same cell choice as synthesis, less the scan flops and
# clock gates, which it may size.
proc set_dont_use_cells {} {
  foreach pattern $::env(REPAIR_DONT_USE) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# The platform's layer values stay for the global-route estimate. The
# placement estimate takes wire values fitted to OpenRCX extraction of the
# routed layout, per unit of Steiner length, on the nets of the worst setup
# paths. Signal wires come out about 40% above the platform's in resistance
# and 25% in capacitance, because routes run longer than the tree. Leaf
# clock nets route on M2 and M3 too, so clock wires are not held at M5.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  set_wire_rc -signal -resistance 4.56e-2 -capacitance 2.19e-1
  set_wire_rc -clock  -resistance 2.53e-2 -capacitance 1.67e-1
}

proc load_checkpoint {stage {name ""}} {
  read_db $::env(BUILD)/$stage/$::env(DESIGN)$name.odb
  set_dont_use_cells
  set_parasitics
  read_constraints
}

proc save_checkpoint {{name ""}} {
  write_db  $::env(STAGE_DIR)/$::env(DESIGN)$name.odb
  write_sdc $::env(STAGE_DIR)/$::env(DESIGN)$name.sdc
}

proc set_layers {} {
  set_routing_layers -signal $::env(MIN_LAYER)-$::env(MAX_LAYER) -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_LAYER)-$::env(MAX_LAYER) $::env(LAYER_ADJUSTMENT)
}

# Endpoints without a required time stop the stage.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    utl::error FLW 3 "check_setup is not clean:\n$log"
  }
}
