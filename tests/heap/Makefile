# ============================================================================
# Makefile : build and run the heap unit testbench
# ============================================================================

ROOT    := $(abspath ../..)
SCRATCH ?= /var/cache/wicker-tge/scratch/heap
BUILD   := $(SCRATCH)/verilator
BINARY  := $(BUILD)/Vtb_heap

RTL := $(ROOT)/rtl/tge_heap_order.sv \
       $(ROOT)/rtl/tge_heap_level.sv \
       $(ROOT)/rtl/tge_heap_step.sv \
       $(ROOT)/rtl/tge_heap_park.sv \
       $(ROOT)/rtl/tge_heap_gate.sv \
       $(ROOT)/rtl/tge_heap.sv \
       $(ROOT)/rtl/tge_regfile.sv \
       $(ROOT)/rtl/tge_clock_gate.sv

MODELS := $(ROOT)/sim/fake_regfile_model.v \
          $(ROOT)/sim/fakeregfile_32x46.v \
          $(ROOT)/sim/fakeregfile_64x64.v \
          $(ROOT)/sim/fakeregfile_128x64.v \
          $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv

BENCH := $(CURDIR)/heap_reference_pkg.sv $(CURDIR)/tb_heap.sv

TESTS := load1 load16 load256 backlog mingap2 mingap9 gate gatepark early random
SEEDS ?= 1 2 3 4 5

.PHONY: all build run synth timing clean

all: run

build: $(BINARY)

$(BINARY): $(RTL) $(MODELS) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 --timescale 1ns/1ps \
	  -Wno-fatal -Wno-COMBDLY -Wno-TIMESCALEMOD \
	  --top-module tb_heap --Mdir $(BUILD) -o Vtb_heap \
	  $(BENCH) $(RTL) $(MODELS)

# Every test with every seed; a failed or missing result counts as failed
run: $(BINARY)
	@passed=0; failed=0; \
	for test in $(TESTS); do \
	  for seed in $(SEEDS); do \
	    log=$(SCRATCH)/$$test.$$seed.log; \
	    $(BINARY) +test=$$test +seed=$$seed > $$log 2>&1; \
	    if [ $$? -eq 0 ] && grep -q '^PASS' $$log && ! grep -qE '^%Error|Assertion failed' $$log; then \
	      passed=$$((passed + 1)); grep '^PASS' $$log; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL $$test seed $$seed ($$log)"; grep -E 'ERROR|FAIL|Error|Assert' $$log | head -5; \
	    fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Trial synthesis and pre-placement timing of the heap alone
CELL_LIBRARY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_SETS    := AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120

$(SCRATCH)/lib/.unpacked:
	mkdir -p $(SCRATCH)/lib
	for set in $(CELL_SETS); do zcat $(CELL_LIBRARY)/asap7sc7p5t_$$set.lib.gz > $(SCRATCH)/lib/asap7sc7p5t_$$set.lib; done
	cp $(CELL_LIBRARY)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(SCRATCH)/lib/
	touch $@

$(SCRATCH)/tge_heap_netlist.v: $(RTL) synth_heap.tcl $(SCRATCH)/lib/.unpacked
	cd $(SCRATCH) && SCRATCH=$(SCRATCH) yosys -c $(CURDIR)/synth_heap.tcl > $(SCRATCH)/synth.log 2>&1

synth: $(SCRATCH)/tge_heap_netlist.v
	@grep -E 'cells$$|DFF|Chip area' $(SCRATCH)/synth_stat.txt

timing: $(SCRATCH)/tge_heap_netlist.v time_heap.tcl
	cd $(SCRATCH) && SCRATCH=$(SCRATCH) sta -no_splash -exit $(CURDIR)/time_heap.tcl > $(SCRATCH)/timing.log 2>&1
	@grep -E '^worst slack|^tns' $(SCRATCH)/timing.log

clean:
	rm -rf $(BUILD)
