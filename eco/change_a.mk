# ============================================================================
# change_a.mk : Change A, functional ECO on the routed release
# ============================================================================

# The release build whose routed database the ECO starts from. Its
# recovery stage is the layout before fill.
CHANGE_A_BASE ?= $(BUILD)
CHANGE_A       = $(BUILD)/change_a

CHANGE_A_START   = $(CHANGE_A_BASE)/recover/$(DESIGN).odb
CHANGE_A_SPEF    = $(CHANGE_A_BASE)/recover/$(DESIGN).spef
CHANGE_A_NETLIST = $(CHANGE_A_BASE)/synth/$(DESIGN).v
CHANGE_A_CHAINS  = $(CHANGE_A_BASE)/cts/chains.rpt

CHANGE_A_SRC     = $(CHANGE_A)/src/patch.log
CHANGE_A_SYNTH   = $(CHANGE_A)/synth/$(DESIGN).v
CHANGE_A_LIST    = $(CHANGE_A)/registers/registers.rpt
CHANGE_A_INSERT  = $(CHANGE_A)/insert/$(DESIGN).odb
CHANGE_A_TIMING  = $(CHANGE_A)/timing/$(DESIGN).odb
CHANGE_A_ROUTE   = $(CHANGE_A)/route/$(DESIGN).odb
CHANGE_A_FINAL   = $(CHANGE_A)/final/$(DESIGN).odb
CHANGE_A_GDS     = $(CHANGE_A)/final/$(DESIGN).gds
CHANGE_A_VIEWS   = $(foreach corner,ss tt ff,$(CHANGE_A)/final/$(DESIGN)_$(corner).lib) \
                   $(foreach mode,func shift,$(CHANGE_A)/final/$(DESIGN).$(mode).sdc)

# The release scripts find their input stage under BUILD, so the ECO's own
# stages run with BUILD at the ECO's folder.
CHANGE_A_ENV = env BUILD=$(CHANGE_A) CHANGE_A_BASE=$(CHANGE_A_BASE)

.PHONY: change-a change-a-src change-a-synth change-a-registers change-a-insert change-a-timing change-a-route change-a-final
change-a: $(CHANGE_A_GDS) $(CHANGE_A_VIEWS)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The stage's mark lists a checksum of every patched file, so that the
# stages after it run again only when a file comes out different.
CHANGE_A_COPY = $(shell find rtl model tb doc sim tests -type f) design.json

change-a-src: $(CHANGE_A_SRC)
$(CHANGE_A_SRC): $(call hashes,eco/change_a.patch $(CHANGE_A_COPY))
	@rm -rf $(CHANGE_A)/src
	@mkdir -p $(CHANGE_A)/src
	@cp -r --parents $(CHANGE_A_COPY) $(CHANGE_A)/src
	patch -p1 -d $(CHANGE_A)/src < eco/change_a.patch
	@cd $(CHANGE_A)/src && find . -type f ! -name patch.log | LC_ALL=C sort | xargs sha1sum > patch.log

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The release's synthesis script and settings, on the patched files. The
# file list is taken when the stage runs, so that a file which the patch
# adds is read too.
change_a_synth_settings = $(filter-out RTL_FILES,$(synth_settings))

change-a-synth: $(CHANGE_A_SYNTH)
$(CHANGE_A_SYNTH): $(call hashes,$(CHANGE_A_SRC) flow/synth.tcl) $(BUILD)/settings/change_a_synth.env | $(LIBS)
	$(call run,synth,change_a/synth,env RTL_FILES="$$(cd $(CHANGE_A)/src && ls rtl/*.sv | LC_ALL=C sort | sed 's|^|$(CHANGE_A)/src/|' | tr '\n' ' ')" $(YOSYS) $(FLOW_DIR)/synth.tcl)

# ----------------------------------------------------------------------------
# Changed and new registers
# ----------------------------------------------------------------------------
# Each register's next state in the release netlist against the patched
# one. The patched netlist is also written in JSON for the insertion.
change_a_registers_settings = DESIGN

change-a-registers: $(CHANGE_A_LIST)
$(CHANGE_A_LIST): $(call hashes,$(CHANGE_A_NETLIST) $(CHANGE_A_SYNTH) eco/registers.tcl) $(BUILD)/settings/change_a_registers.env | $(LIBS)
	$(call run,registers,change_a/registers,env COMPARE_NAME=registers COMPARE_GOLD=$(CHANGE_A_NETLIST) COMPARE_GATE=$(CHANGE_A_SYNTH) COMPARE_JSON=$(CHANGE_A)/registers/patched.json $(YOSYS) eco/registers.tcl)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
change_a_insert_settings = $(openroad_settings) SCAN_CORE_CHAINS CTS_LEAF_SIZE
change_a_timing_settings = $(openroad_settings) SCAN_ENABLE_PORT MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT HOLD_CELLS ECO_SLEW_MARGIN CHANGE_A_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_SETUP_MARGIN ECO_HOLD_CELL ECO_HOLD_SETUP_ROOM ECO_FIXED_CELLS
change_a_route_settings  = $(openroad_settings) MIN_LAYER MIN_CLOCK_LAYER MAX_LAYER LAYER_ADJUSTMENT ROUTE_ITERATIONS CHANGE_A_ROUTE_THREADS

# Only the ECO's own repair moves a path, so new paths are repaired to a
# smaller margin than the release's ECO round.
export CHANGE_A_SETUP_MARGIN  = 20
export CHANGE_A_ROUTE_THREADS = 4

CHANGE_A_COMMON = $(call hashes,$(CHANGE_A_START) $(CHANGE_A_SPEF)) $(COMMON)

change-a-insert: $(CHANGE_A_INSERT)
$(CHANGE_A_INSERT): $(call hashes,$(CHANGE_A_LIST) $(CHANGE_A)/registers/patched.json eco/insert.tcl) $(CHANGE_A_COMMON) $(BUILD)/settings/change_a_insert.env | $(LIBS)
	$(call run,insert,change_a/insert,$(CHANGE_A_ENV) $(OPENROAD) eco/insert.tcl)

change-a-timing: $(CHANGE_A_TIMING)
$(CHANGE_A_TIMING): $(call hashes,$(CHANGE_A_INSERT) eco/timing.tcl constraints/$(DESIGN).shift.sdc) $(CHANGE_A_COMMON) $(BUILD)/settings/change_a_timing.env | $(LIBS)
	$(call run,timing,change_a/timing,$(CHANGE_A_ENV) $(OPENROAD) eco/timing.tcl)

change-a-route: $(CHANGE_A_ROUTE)
$(CHANGE_A_ROUTE): $(call hashes,$(CHANGE_A_TIMING) eco/route.tcl flow/detail_route.tcl) $(CHANGE_A_COMMON) $(BUILD)/settings/change_a_route.env | $(LIBS)
	$(call run,route,change_a/route,$(CHANGE_A_ENV) $(OPENROAD) eco/route.tcl)

# ----------------------------------------------------------------------------
# Fill, extraction, views and GDS
# ----------------------------------------------------------------------------
# The release's scripts, pointed at the ECO's folder
change-a-final: $(CHANGE_A_FINAL)
$(CHANGE_A_FINAL): $(call hashes,$(CHANGE_A_ROUTE) eco/finish.tcl flow/finish.tcl) $(COMMON) $(BUILD)/settings/finish.env | $(LIBS)
	$(call run,finish,change_a/final,$(CHANGE_A_ENV) $(OPENROAD) eco/finish.tcl)

$(CHANGE_A)/final/$(DESIGN)_%.lib: $(call hashes,$(CHANGE_A_FINAL) flow/view.tcl) | $(LIBS) $(TT_LIBS)
	$(call run,view_$*,change_a/final,$(CHANGE_A_ENV) VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(OPENROAD) $(FLOW_DIR)/view.tcl)

$(CHANGE_A)/final/$(DESIGN).%.sdc: $(call hashes,$(CHANGE_A_FINAL) flow/mode_sdc.tcl constraints/$(DESIGN).%.sdc) | $(LIBS)
	$(call run,sdc_$*,change_a/final,$(CHANGE_A_ENV) VIEW_MODE=$* $(OPENROAD) $(FLOW_DIR)/mode_sdc.tcl)

$(CHANGE_A_GDS): $(call hashes,$(CHANGE_A_FINAL) flow/stream.py)
	$(call run,stream,change_a/final,$(NO_ASLR) $(PYTHON_EXE) $(FLOW_DIR)/stream.py $(TECHNOLOGY_LYT) $(CHANGE_A)/final/$(DESIGN).def $@ $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CELL_GDS))

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# Scan shift through every chain of the final netlist, held against the
# ECO's own chain report
.PHONY: change-a-scan
change-a-scan: $(CHANGE_A_FINAL)
	SCAN_SHIFT_DIR=$(CHANGE_A)/checks/scan_shift checks/scan_shift.sh $(CHANGE_A)/final/$(DESIGN).v $(CHANGE_A)/insert/chains.rpt
