# ============================================================================
# wicker_tge_change_a.toml : sign-off configuration of Change A
# ============================================================================

include  = ["signoff/wicker_tge.limits.toml", "signoff/wicker_tge.bumps.toml"]
name     = "wicker_tge-change_a"
design   = "build/change_a/src/design.json"
patience = 4

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
[files]
synth = "build/change_a/synth/wicker_tge.v"
odb   = "build/change_a/final/wicker_tge.odb"
gds   = "build/change_a/final/wicker_tge.gds"

# ----------------------------------------------------------------------------
# Macros, with the project's own simulation models
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v", "sim/fake_ram_model.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v", "sim/fake_ram_model.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v", "sim/fake_regfile_model.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v", "sim/fake_regfile_model.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v", "sim/fake_regfile_model.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/wicker_tge.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wicker_tge.shift.sdc"]

# ----------------------------------------------------------------------------
# Scan ports in the functional mode
# ----------------------------------------------------------------------------
# The scan data is static while scan_en is low, so these budgets only keep
# the ports timed. Chain 15 is on ring_clk.
[[timing.port]]
name      = ["scan_in[15]", "scan_out[15]"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location in the layout flow; the RTL declares the ports and ties scan_out low"

# ----------------------------------------------------------------------------
# Coverage exclusions, code that no port sequence reaches
# ----------------------------------------------------------------------------
[[coverage.exclude]]
module = "tge_control"
text   = ["if (heap_clearing) begin"]
reason = "CLEAR_RISE lasts one sequencer cycle, in which the registered heap_clear_start holds heap_clearing high. The heap and sequencer clocks are gated by copies of the same registered advance, so the heap has set its clear flag by the next sequencer edge."

[[coverage.exclude]]
module = "tge_control"
text   = ["default: begin"]
reason = "The sequencer state resets to STOPPED and every transition names one of the ten declared states."

[[coverage.exclude]]
module = "tge_event"
text   = ["default: access_word = 128'd0;"]
reason = "The access target is 0 for a state word, 1 to 3 for tables 0 to 2 and 4 to 6 for generators 0 to 2. Table 3 and generator 3 are taken as NOP before an access starts, so target 7 is never loaded."

[[coverage.exclude]]
module = "tge_ring_crossing"
text   = ["default: begin"]
reason = "The ring side loads the held word only with the header, data or overrun code and toggles only with such a load, so the crossing never takes a word of code 0."

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Resets assert asynchronously and release through two flops of each
# receiving clock.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage*_reg", "u_core_reset_in_ring.stage*_reg"]
modes  = ["func"]
reason = "core reset, synchronized to clk and to ring_clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage*_reg", "u_ring_reset_in_core.stage*_reg"]
modes  = ["func"]
reason = "ring reset, synchronized to ring_clk and to clk. Its assertion reaches the clk side within one clk period of reaching the ring side, so the word strobe closes before clk can take a word that the ring side's assertion may have torn"

# Word transfer, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.word_toggle_reg"]
reason = "the toggle of each held word, two flops in clk (u_crossing.u_toggle_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.word_held[*]_reg"]
reason = "the held word changes only with its toggle and is stable for a full ring_clk cycle after it, and clk takes it only on a synchronized toggle edge"

# Read-back, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_crossing.readback_valid_reg"]
to     = ["u_ring.u_readback_sync.stage1_reg"]
reason = "the read-back valid bit, two flops in ring_clk (u_ring.u_readback_sync)"

[[crossing]]
scheme = "qualified"
from   = ["u_crossing.readback_valid_reg", "u_crossing.readback_data[*]_reg", "u_crossing.tag_address[*]_reg", "u_crossing.tag_command[*]_reg"]
to     = ["u_ring.out_data[*]_reg"]
reason = "the read-back words change only when a read loads them, and no READBACK passes then, because headers to one engine are at least 8 ring_clk cycles apart and a command completes before the next header. The ring substitutes them only while the synchronized valid bit is set"

# ----------------------------------------------------------------------------
# Frozen release layout
# ----------------------------------------------------------------------------
[frozen]
start  = "build/recover/wicker_tge.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "hold25997", "hold27786", "hold27836", "hold27856",
  "u_crossing._2680_", "u_crossing._2681_", "u_crossing._2699_", "u_crossing._2700_",
  "u_crossing._2702_", "u_crossing._2703_", "u_crossing._2705_", "u_crossing._2706_",
  "u_crossing._2708_", "u_crossing._2709_", "u_crossing._2711_", "u_crossing._2712_",
  "u_crossing._2714_", "u_crossing._2715_", "u_crossing._2718_", "u_crossing._2719_",
  "u_crossing._2721_", "u_crossing._2722_", "u_event._18566_", "u_event._18567_",
  "u_event._18568_", "u_event._18569_", "u_event._18570_", "u_event._18571_",
  "u_event._18572_", "u_event._18573_", "u_event._18578_",
  "u_crossing.gap_saturated_reg", "u_crossing.saturated_stream[*]_reg",
  "u_event.saturation_count_reg", "u_event.saturation_stream[*]_reg",
]
reason = "the start is the release's routed database before fill, which the ECO takes as its input, so fill is not part of the start and only release cells are held in place; the removed cells are the release gates and hold cells that Change A leaves without a load (build/change_a/insert/cells.rpt); the added clock-tree sinks are Change A's 18 new flops on the ungated clk tree"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------
# Derived from the patch before its layout run (doc/change_a.rst,
# section 6): 143 cells in the copied cones with the 18 new flops, and one
# repair cell for each of the 45 new or changed timing endpoints; at most
# 40 release cells left without a load; at most 350 nets routed again.
[[goal]]
figure = "cells_added"
max    = 190

[[goal]]
figure = "cells_removed"
max    = 40

[[goal]]
figure = "nets_rerouted"
max    = 350

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each puts back the failing case of a finding on Change A (Wicker-TGE
# Design Review, CA-1 to CA-3), and the check that covers the finding must
# fail with it.
[[fault]]
name  = "ca2_held_stage"
patch = "eco/faults/ca2_held_stage.patch"
fails = "bench:run/test=start_stop_access"

[[fault]]
name  = "ca1_release_resize"
build = "openroad -exit -no_splash eco/faults/ca1_release_resize.tcl"
needs = ["build/change_a/final/wicker_tge.odb", "build/recover/wicker_tge.odb"]
fails = "goals"

[[fault]]
name    = "ca3_ring_chain"
build   = "python3 eco/faults/ca3_ring_chain.py build/change_a/final/wicker_tge.v"
needs   = ["build/change_a/final/wicker_tge.v", "build/change_a/insert/chains.rpt"]
command = "checks/scan_shift.sh build/change_a/final/wicker_tge.v build/change_a/insert/chains.rpt"
says    = "mixes clocks"
