# ============================================================================
# Makefile : Wicker-TGE implementation flow
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.SUFFIXES:
.DELETE_ON_ERROR:

export BUILD    ?= build
export FLOW_DIR  = $(CURDIR)/flow
export SDC_FILE  = $(CURDIR)/constraints/$(DESIGN).func.sdc
export SHIFT_SDC = $(CURDIR)/constraints/$(DESIGN).shift.sdc

include flow/settings.mk

# Yosys and OpenROAD keep some containers in the order of their objects'
# addresses. Synthesis sorts its design where that order showed (synth.tcl),
# and every tool of the flow runs with address-space randomization off, so
# that addresses repeat from run to run as far as the tool's own threads
# let them; its children inherit that.
NO_ASLR  = setarch -R
OPENROAD = $(NO_ASLR) openroad -exit -no_splash -threads $(THREADS)
YOSYS    = $(NO_ASLR) yosys -q -c

# A clean clone has no build link, so the folder is then made in place.
BUILD_MADE := $(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)

.PHONY: all synth scan floorplan macros pins taps pdn global place reports stitch cts grt drt eco slew recover final views gds
all: gds views

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------
# Stages depend on hashes of their inputs, not on the inputs' dates. A hash
# file is rewritten only when the content changes, so an edit that leaves a
# file as it was, or a stage that writes the same result again, stops there.
HASH = $(BUILD)/hash
hashes = $(foreach file,$(1),$(HASH)/$(file).sha1)

$(HASH)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Yosys writes a netlist's assignments in varying order, so netlists are
# hashed with their lines sorted.
$(HASH)/%.v.sha1: %.v FORCE
	@mkdir -p $(@D)
	@sort $< | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage's settings go into a file of their own, hashed the same way.
$(BUILD)/settings/%.env: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$($*_settings),'$(name)=$($(name))') > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Runs one stage: $(call run,NAME,FOLDER,COMMAND)
define run
	@mkdir -p $(BUILD)/$(2)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! STAGE_DIR=$(BUILD)/$(2) $(3) > $(BUILD)/$(2)/$(1).log 2>&1; then \
	  tail -n 40 $(BUILD)/$(2)/$(1).log; \
	  echo "$(1) failed, log in $(BUILD)/$(2)/$(1).log"; \
	  exit 1; \
	fi; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(2)/$(1).time
endef

# ----------------------------------------------------------------------------
# Kit Liberty, unpacked once for Yosys and ABC
# ----------------------------------------------------------------------------
$(LIB_CACHE)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@

$(LIB_CACHE)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

LIBS = $(SS_LIBS) $(FF_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth_settings = DESIGN THREADS VT_FLAVOURS DONT_USE RTL_FILES SYNTH_PERIOD ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW MACROS

SYNTH_OUT = $(BUILD)/synth/$(DESIGN).v
synth: $(SYNTH_OUT)
$(SYNTH_OUT): $(call hashes,$(RTL_FILES) flow/synth.tcl) $(BUILD)/settings/synth.env | $(LIBS)
	$(call run,synth,synth,$(YOSYS) $(FLOW_DIR)/synth.tcl)

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
COMMON = $(call hashes,flow/load.tcl constraints/$(DESIGN).func.sdc /opt/signoff/sdc.tcl)

openroad_settings  = DESIGN THREADS VT_FLAVOURS MACROS REPAIR_DONT_USE
scan_settings      = $(openroad_settings) SCAN_ENABLE_PORT TIE_LOW TIE_HIGH UNIT_PREFIXES
floorplan_settings = $(openroad_settings) CORE_UTILIZATION CORE_WIDTH CORE_HEIGHT DIE_WIDTH DIE_HEIGHT SITE
macros_settings    = $(openroad_settings) MACRO_HALO BUS_BAND MIN_CHANNEL SOUTH_BAND FIFO_CHANNEL PAIR_GAP TABLE_GAP TABLE_LENGTH TABLE_BURST
pins_settings      = $(openroad_settings) PIN_LAYERS_NORTH PIN_LAYERS_SIDE PIN_LAYERS_SOUTH PIN_PITCH
taps_settings      = $(openroad_settings) TAP_CELL TAP_DISTANCE MACRO_HALO MIN_CHANNEL
pdn_settings       = $(openroad_settings) BUMP_PITCH BUMP_OFFSET_X BUMP_OFFSET_Y TOP_STRAPS MACRO_HALO
global_settings    = $(openroad_settings) SCAN_ENABLE_PORT PLACE_DENSITY CELL_PADDING MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT
place_settings     = $(openroad_settings) SCAN_ENABLE_PORT MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT SETUP_MARGIN MAX_FANOUT TREE_BUFFER SLEW_MARGIN
stitch_settings    = $(openroad_settings) SCAN_ENABLE_PORT SCAN_CORE_CHAINS SCAN_PORT_BUFFER MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT
cts_settings       = $(openroad_settings) SCAN_ENABLE_PORT SCAN_CORE_CHAINS MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT SETUP_MARGIN CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_LEAF_BUFFER CTS_LEAF_SIZE CTS_LEAF_SPAN CTS_BRANCH_SPAN CTS_MACRO_BUFFER CTS_DELAY_STEP SLEW_MARGIN HOLD_CELLS HOLD_MARGIN HOLD_BUFFER_PERCENT
grt_settings       = $(cts_settings)
drt_settings       = $(openroad_settings) MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT ROUTE_ITERATIONS ROUTE_THREADS
eco_settings       = $(openroad_settings) SCAN_ENABLE_PORT MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT ROUTE_ITERATIONS HOLD_CELLS HOLD_BUFFER_PERCENT RCX_RULES ECO_ROUNDS ECO_THREADS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_SETUP_MARGIN ECO_SLEW_MARGIN ECO_HOLD_CELL ECO_SLEW_BUFFER ECO_SLEW_SPAN MACRO_HALO ECO_HOLD_SETUP_ROOM ECO_FIXED_CELLS ECO_CLOCK_BUFFERS
slew_settings      = $(eco_settings)
recover_settings   = $(openroad_settings) RCX_RULES RECOVER_SPREAD RECOVER_STEPS
finish_settings    = $(openroad_settings) FILL_CELLS RCX_RULES
reports_settings   = $(openroad_settings) MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT UNIT_PREFIXES

SCAN_OUT      = $(BUILD)/scan/$(DESIGN).odb
FLOORPLAN_OUT = $(BUILD)/floorplan/$(DESIGN).odb
MACROS_OUT    = $(BUILD)/macros/$(DESIGN).odb
PINS_OUT      = $(BUILD)/pins/$(DESIGN).odb
TAPS_OUT      = $(BUILD)/taps/$(DESIGN).odb
PDN_OUT       = $(BUILD)/pdn/$(DESIGN).odb
GLOBAL_OUT    = $(BUILD)/place/$(DESIGN).global.odb
PLACE_OUT     = $(BUILD)/place/$(DESIGN).odb
REPORTS_OUT   = $(BUILD)/place/reports/summary.rpt
STITCH_OUT    = $(BUILD)/stitch/$(DESIGN).odb
CTS_OUT       = $(BUILD)/cts/$(DESIGN).odb
GRT_OUT       = $(BUILD)/grt/$(DESIGN).odb
DRT_OUT       = $(BUILD)/drt/$(DESIGN).odb
ECO_OUT       = $(BUILD)/eco/$(DESIGN).odb
SLEW_OUT      = $(BUILD)/slew/$(DESIGN).odb
RECOVER_OUT   = $(BUILD)/recover/$(DESIGN).odb
FINAL_OUT     = $(BUILD)/final/$(DESIGN).odb
GDS_OUT       = $(BUILD)/final/$(DESIGN).gds
VIEWS_OUT     = $(foreach corner,ss tt ff,$(BUILD)/final/$(DESIGN)_$(corner).lib) \
                $(foreach mode,func shift,$(BUILD)/final/$(DESIGN).$(mode).sdc)

scan: $(SCAN_OUT)
$(SCAN_OUT): $(call hashes,$(SYNTH_OUT) flow/scan.tcl) $(COMMON) $(BUILD)/settings/scan.env | $(LIBS)
	$(call run,scan,scan,$(OPENROAD) $(FLOW_DIR)/scan.tcl)

floorplan: $(FLOORPLAN_OUT)
$(FLOORPLAN_OUT): $(call hashes,$(SCAN_OUT) flow/floorplan.tcl) $(COMMON) $(BUILD)/settings/floorplan.env | $(LIBS)
	$(call run,floorplan,floorplan,$(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

macros: $(MACROS_OUT)
$(MACROS_OUT): $(call hashes,$(FLOORPLAN_OUT) flow/macros.tcl) $(COMMON) $(BUILD)/settings/macros.env | $(LIBS)
	$(call run,macros,macros,$(OPENROAD) $(FLOW_DIR)/macros.tcl)

pins: $(PINS_OUT)
$(PINS_OUT): $(call hashes,$(MACROS_OUT) flow/pins.tcl) $(COMMON) $(BUILD)/settings/pins.env | $(LIBS)
	$(call run,pins,pins,$(OPENROAD) $(FLOW_DIR)/pins.tcl)

taps: $(TAPS_OUT)
$(TAPS_OUT): $(call hashes,$(PINS_OUT) flow/taps.tcl) $(COMMON) $(BUILD)/settings/taps.env | $(LIBS)
	$(call run,taps,taps,$(OPENROAD) $(FLOW_DIR)/taps.tcl)

pdn: $(PDN_OUT)
$(PDN_OUT): $(call hashes,$(TAPS_OUT) flow/pdn.tcl) $(COMMON) $(BUILD)/settings/pdn.env | $(LIBS)
	$(call run,pdn,pdn,$(OPENROAD) $(FLOW_DIR)/pdn.tcl)

global: $(GLOBAL_OUT)
$(GLOBAL_OUT): $(call hashes,$(PDN_OUT) flow/global_place.tcl) $(COMMON) $(BUILD)/settings/global.env | $(LIBS)
	$(call run,global,place,$(OPENROAD) $(FLOW_DIR)/global_place.tcl)

place: $(PLACE_OUT)
$(PLACE_OUT): $(call hashes,$(GLOBAL_OUT) flow/place.tcl) $(COMMON) $(BUILD)/settings/place.env | $(LIBS)
	$(call run,place,place,$(OPENROAD) $(FLOW_DIR)/place.tcl)

stitch: $(STITCH_OUT)
$(STITCH_OUT): $(call hashes,$(PLACE_OUT) flow/stitch.tcl) $(COMMON) $(BUILD)/settings/stitch.env | $(LIBS)
	$(call run,stitch,stitch,$(OPENROAD) $(FLOW_DIR)/stitch.tcl)

cts: $(CTS_OUT)
$(CTS_OUT): $(call hashes,$(STITCH_OUT) flow/cts.tcl) $(COMMON) $(BUILD)/settings/cts.env | $(LIBS)
	$(call run,cts,cts,$(OPENROAD) $(FLOW_DIR)/cts.tcl)

grt: $(GRT_OUT)
$(GRT_OUT): $(call hashes,$(CTS_OUT) flow/global_route.tcl) $(COMMON) $(BUILD)/settings/grt.env | $(LIBS)
	$(call run,grt,grt,$(OPENROAD) $(FLOW_DIR)/global_route.tcl)

drt: $(DRT_OUT)
$(DRT_OUT): $(call hashes,$(GRT_OUT) flow/detail_route.tcl) $(COMMON) $(BUILD)/settings/drt.env | $(LIBS)
	$(call run,drt,drt,$(OPENROAD) $(FLOW_DIR)/detail_route.tcl)

# The ECO reads detailed_route's options from detail_route.tcl and the
# routing stage's guides, and times the shift mode too.
eco: $(ECO_OUT)
$(ECO_OUT): $(call hashes,$(DRT_OUT) $(BUILD)/grt/$(DESIGN).guide flow/eco.tcl flow/detail_route.tcl constraints/$(DESIGN).shift.sdc) $(COMMON) $(BUILD)/settings/eco.env | $(LIBS) $(TT_LIBS)
	$(call run,eco,eco,env ECO_MODE=repair $(OPENROAD) $(FLOW_DIR)/eco.tcl)

# One slew pass on the ECO's result, by the same script, where pins are
# left over the slew limit on the extracted layout.
slew: $(SLEW_OUT)
$(SLEW_OUT): $(call hashes,$(ECO_OUT) $(BUILD)/eco/$(DESIGN).guide flow/eco.tcl flow/detail_route.tcl constraints/$(DESIGN).shift.sdc) $(COMMON) $(BUILD)/settings/slew.env | $(LIBS) $(TT_LIBS)
	$(call run,slew,slew,env ECO_MODE=slew $(OPENROAD) $(FLOW_DIR)/eco.tcl)

# Slower flavours on the event pipeline's fastest stages. The stage
# definitions come from the stage-balance check.
recover: $(RECOVER_OUT)
$(RECOVER_OUT): $(call hashes,$(SLEW_OUT) flow/recover.tcl checks/event_stages.tcl) $(COMMON) $(BUILD)/settings/recover.env | $(LIBS)
	$(call run,recover,recover,$(OPENROAD) $(FLOW_DIR)/recover.tcl)

final: $(FINAL_OUT)
$(FINAL_OUT): $(call hashes,$(RECOVER_OUT) flow/finish.tcl) $(COMMON) $(BUILD)/settings/finish.env | $(LIBS)
	$(call run,finish,final,$(OPENROAD) $(FLOW_DIR)/finish.tcl)

# Each corner's view in a session of its own
views: $(VIEWS_OUT)
$(BUILD)/final/$(DESIGN)_%.lib: $(call hashes,$(FINAL_OUT) flow/view.tcl) | $(LIBS) $(TT_LIBS)
	$(call run,view_$*,final,env VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) $(FLOW_DIR)/view.tcl)

$(BUILD)/final/$(DESIGN).%.sdc: $(call hashes,$(FINAL_OUT) flow/mode_sdc.tcl constraints/$(DESIGN).%.sdc) | $(LIBS)
	$(call run,sdc_$*,final,env VIEW_MODE=$* $(OPENROAD) $(FLOW_DIR)/mode_sdc.tcl)

gds: $(GDS_OUT)
$(GDS_OUT): $(call hashes,$(FINAL_OUT) flow/stream.py)
	$(call run,stream,final,$(NO_ASLR) $(PYTHON_EXE) $(FLOW_DIR)/stream.py $(TECHNOLOGY_LYT) $(BUILD)/final/$(DESIGN).def $@ $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS))

reports: $(REPORTS_OUT)
$(REPORTS_OUT): $(call hashes,$(PLACE_OUT) flow/reports.tcl) $(COMMON) $(BUILD)/settings/reports.env | $(LIBS)
	$(call run,reports,place/reports,$(OPENROAD) $(FLOW_DIR)/reports.tcl)

# The sign-off power sources, from the bump sites over the grid. The file is
# committed, so this runs only when the grid changes.
.PHONY: bumps
bumps: $(PDN_OUT)
	PDN_ODB=$(PDN_OUT) BUMPS_TOML=signoff/$(DESIGN).bumps.toml $(OPENROAD) $(FLOW_DIR)/bumps.tcl

# ----------------------------------------------------------------------------
# Change A
# ----------------------------------------------------------------------------
# A functional ECO on the release's routed database, from a patched copy of
# the sources. The release's own stages above stay as they are.
include eco/change_a.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command on the release layout, then the project's own
# checks. A sign-off verdict of FAIL or a failed own check fails the target.
# signoff-change-a does the same for Change A's layout.
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-change-a
signoff: $(GDS_OUT) $(VIEWS_OUT)
	flow/fingerprints.sh $(BUILD) $(BUILD)/fingerprints.txt
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) checks/signoff.sh release

signoff-change-a: $(CHANGE_A_GDS) $(CHANGE_A_VIEWS)
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) checks/signoff.sh change_a

# Every stage's fingerprint, to compare two builds stage by stage
.PHONY: fingerprints
fingerprints:
	flow/fingerprints.sh $(BUILD) $(BUILD)/fingerprints.txt

# The per-stage slack table of the hand-off, from the layout that make
# signoff has timed: make stage-table RUN=R8
.PHONY: stage-table
stage-table:
	checks/stage_table.sh "$(RUN)" doc/stage_slack.rst

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: ci ci-place check-floorplan check-floorplan-negative

ci:
	bash tests/ci.sh

ci-place: global

# The floorplan and scan targets, held on the latest placed database.
CHECK_ODB ?= $(GLOBAL_OUT)
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl

# The same check with desc_valid moved to the west edge, in memory, must fail,
# and fail on the pin's side.
check-floorplan-negative: $(CHECK_ODB)
	@log=$(BUILD)/check_negative.log; \
	if CHECK_ODB=$(CHECK_ODB) MOVE_PIN=desc_valid $(OPENROAD) $(FLOW_DIR)/check_floorplan.tcl > $$log 2>&1; then \
	  echo "the floorplan check passed a moved pin"; exit 1; \
	fi; \
	grep -q "desc_valid is on the west edge" $$log || { tail -n 20 $$log; echo "the floorplan check failed for another reason"; exit 1; }; \
	grep "FLW-00[67]" $$log

# ----------------------------------------------------------------------------
# Pictures of the final layout for the README
# ----------------------------------------------------------------------------
.PHONY: picture
picture: $(GDS_OUT)
	$(PYTHON_EXE) flow/picture.py $(BUILD)/final/$(DESIGN).def $(CELL_LEFS) $(MACRO_LEFS) runs/layout_final.png
	$(PYTHON_EXE) flow/picture_routed.py $(GDS_OUT) $(PLATFORM_DIR)/KLayout/asap7.lyp runs/layout_routed.png
