# ============================================================================
# settings.mk : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
export DESIGN       = wicker_tge
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export THREADS      = 8
export MACROS       = fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64

# Flavours in order of preference. The first one gives the flops, ties and
# the buffers that repair adds.
export VT_FLAVOURS = LVT RVT SLVT

# Liberty by corner: SS for setup, FF for hold. The macros have one typical
# view, which is loaded at both corners and derated in the SDC.
KIT_LIB   = $(PLATFORM_DIR)/lib/NLDM
LIB_CACHE = $(BUILD)/lib
kit_libs  = $(foreach vt,$(VT_FLAVOURS), \
              asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
              asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
              asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
              asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
              asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export SS_LIBS    = $(addprefix $(LIB_CACHE)/,$(call kit_libs,SS))
export FF_LIBS    = $(addprefix $(LIB_CACHE)/,$(call kit_libs,FF))
export MACRO_LIBS = $(foreach m,$(MACROS),$(KIT_LIB)/$(m).lib)

export TECH_LEF  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS = $(foreach vt,$(patsubst %VT,%,$(VT_FLAVOURS)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Cells left out of synthesis and repair. DFFHQx4 has no scan twin, and
# synthesis makes no scan flops or clock gates of its own. Repair may size
# both.
export DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG*
export REPAIR_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
export SYNTH_PERIOD   = 943
export ABC_SCRIPT     = $(FLOW_HOME)/scripts/abc_speed.script
export ABC_DRIVER     = BUFx4_ASAP7_75t_L
export ABC_LOAD_FF    = 5.0
export TIE_HIGH       = TIEHIx1_ASAP7_75t_L H
export TIE_LOW        = TIELOx1_ASAP7_75t_L L

# ----------------------------------------------------------------------------
# Scan replacement
# ----------------------------------------------------------------------------
export SCAN_ENABLE_PORT = scan_en
export SCAN_CORE_CHAINS = 15
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_L
export UNIT_PREFIXES    = u_heap u_event u_output u_control u_ring u_crossing u_pbus u_core_reset u_ring_reset u_core_reset_in_ring u_ring_reset_in_core

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Sized at 54% from the trial netlist (cells and macros 12,265 um2), 3:2 on
# whole rows, and fixed at the RTL freeze.
export CORE_UTILIZATION = 0.54
export CORE_ASPECT      = 1.5
export CORE_WIDTH       = 184.68
export CORE_HEIGHT      = 123.12
export DIE_WIDTH        = 191.16
export DIE_HEIGHT       = 127.44
export SITE             = asap7sc7p5t

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
export MACRO_HALO   = 5.0
export BUS_BAND     = 15.0
export MIN_CHANNEL  = 14.0
export SOUTH_BAND   = 12.96
export FIFO_CHANNEL = 18.0
export PAIR_GAP     = 4.0
export TABLE_GAP    = g_table[0]
export TABLE_LENGTH = g_table[1]
export TABLE_BURST  = g_table[2]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
export PIN_LAYERS_NORTH = M5 M7
export PIN_LAYERS_SIDE  = M4 M6
export PIN_LAYERS_SOUTH = M5 M7
export PIN_PITCH        = 0.384

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
export TAP_CELL     = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
export BUMP_PITCH    = 50.0
export BUMP_OFFSET_X = 10.0
export BUMP_OFFSET_Y = 21.0
export TOP_STRAPS    = 9

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Signals route on M2 to M7 (M1 holds the cell pins), and M8 and M9 carry
# power only.
export MIN_LAYER        = M2
export MIN_CLOCK_LAYER  = M4
export MAX_LAYER        = M7
export LAYER_ADJUSTMENT = 0.25
export PLACE_DENSITY    = 0.62
export CELL_PADDING     = 0
export SETUP_MARGIN     = 20
export MAX_FANOUT       = 24
export TREE_BUFFER      = BUFx4_ASAP7_75t_L
export SLEW_MARGIN      = 20

# ----------------------------------------------------------------------------
# Clock trees and repair
# ----------------------------------------------------------------------------
export CTS_ROOT_BUFFER      = BUFx12_ASAP7_75t_L
export CTS_BUFFERS          = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE     = 16
export CTS_CLUSTER_DIAMETER = 30
export CTS_LEAF_BUFFER      = BUFx4_ASAP7_75t_L
export CTS_LEAF_SIZE        = 12
export CTS_LEAF_SPAN        = 14
export CTS_BRANCH_SPAN      = 30
export CTS_MACRO_BUFFER     = BUFx8_ASAP7_75t_L
export CTS_DELAY_STEP       = 22
export HOLD_CELLS           = */HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R
export HOLD_MARGIN          = 10
export HOLD_BUFFER_PERCENT  = 30

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
export ROUTE_ITERATIONS = 64
export ROUTE_THREADS    = 14
export FILL_CELLS       = $(foreach vt,$(patsubst %VT,%,$(VT_FLAVOURS)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Timed on extracted parasitics at SS, TT and FF, as at sign-off. Hold
# endpoints that repair leaves get a delay cell where setup at SS has the
# room. The clock tree, registers and clock gates stay as built.
export TT_LIBS              = $(addprefix $(LIB_CACHE)/,$(call kit_libs,TT))
# One round: repair on the extracted layout, then every net routed again on
# its guide (the routing stage's guide unless repair changed the net). R9's
# round, routed from a new global route, lost 70.7 ps of setup.
export ECO_ROUNDS           = 1
export ECO_THREADS          = 14
# Setup is repaired to 70 ps at SS, so that the event pipeline's logic
# stages lie within 95 ps of the lightest (s11, +147.0 ps after R10a's
# round): that round repaired to 55 ps and its tightest stages came out of
# routing at +39.7 (s13) and +44.7 ps (s12). Hold cells leave 50 ps of
# setup, and hold is repaired to 15 ps, 5 ps over the routing stage's
# margin, for the change that routing again brings (+12.6 ps at FF after
# R10a).
export ECO_SETUP_MARGIN      = 70
export ECO_HOLD_MARGIN       = 15
export ECO_HOLD_SETUP_MARGIN = 50
# Slew margin in percent of Liberty's limit: R9's worst nets were 24% over
# it after extraction though repair at global route had left 20% below.
export ECO_SLEW_MARGIN       = 20
export ECO_HOLD_CELL        = HB2xp67_ASAP7_75t_L
export ECO_SLEW_BUFFER      = BUFx4f_ASAP7_75t_L
# A mend buffer that would stand within 5 um of its driver or its pins,
# where the line to the pins crosses a macro, is left out. The slew stage
# after the ECO buffers the pins over the margin once more, in one pass
# that routes every net again as a round does.
export ECO_SLEW_SPAN        = 5.0
export ECO_HOLD_SETUP_ROOM  = 60
export ECO_FIXED_CELLS      = */SDF* */DFF* */ASYNC_DFF* */ICG*
export ECO_CLOCK_BUFFERS    = BUF*

# ----------------------------------------------------------------------------
# Event-stage recovery after the ECO
# ----------------------------------------------------------------------------
# Stages whose worst setup slack lies more than RECOVER_SPREAD over the
# slowest logic stage take slower flavours in the cells of their fan-in,
# in passes whose thresholds lie RECOVER_STEPS ps over that limit. The
# spread may be 95 ps; 10 ps are kept for the difference between the
# stage's extraction and sign-off's. The stage definitions are the
# stage-balance check's.
export RECOVER_SPREAD      = 85
export RECOVER_STEPS       = 110 80 50 30 15 5
export RECOVER_STAGES      = $(CURDIR)/checks/event_stages.tcl

# ----------------------------------------------------------------------------
# Extraction and views
# ----------------------------------------------------------------------------
export RCX_RULES      = $(PLATFORM_DIR)/rcx_patterns.rules
export TECHNOLOGY_LYT = $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS       = $(foreach vt,$(patsubst %VT,%,$(VT_FLAVOURS)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
