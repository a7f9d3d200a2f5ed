# ============================================================================
# wicker_tge.toml : sign-off configuration of the implementation
# ============================================================================

include = ["signoff/wicker_tge.limits.toml", "signoff/wicker_tge.bumps.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Build products
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/wicker_tge.v"
odb   = "build/final/wicker_tge.odb"
gds   = "build/final/wicker_tge.gds"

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
# Planted faults
# ----------------------------------------------------------------------------
# Each patch puts back a fault that a finding of the Wicker-TGE Design Review
# removed, and the bench run that covers the finding must fail with it.
[[fault]]
name  = "dr1_bypass"
patch = "tests/cases/faults/dr1_bypass.patch"
fails = "bench:run/test=heap_stress"

[[fault]]
name  = "dr2_pop_gate"
patch = "tests/cases/faults/dr2_pop_gate.patch"
fails = "bench:run/test=min_gap_saturated"

[[fault]]
name  = "dr3_first_pop"
patch = "tests/cases/faults/dr3_first_pop.patch"
fails = "bench:run/test=start_order_range"

[[fault]]
name  = "dr4_ready"
patch = "tests/cases/faults/dr4_ready.patch"
fails = "bench:run/test=stalls"

[[fault]]
name  = "dr5_range"
patch = "tests/cases/faults/dr5_range.patch"
fails = "bench:run/test=start_order_range"

[[fault]]
name  = "dr6_stop"
patch = "tests/cases/faults/dr6_stop.patch"
fails = "bench:run/test=start_stop_access"

[[fault]]
name  = "dr7_access"
patch = "tests/cases/faults/dr7_access.patch"
fails = "bench:run/test=start_stop_access"

[[fault]]
name  = "dr8_readback"
patch = "tests/cases/faults/dr8_readback.patch"
fails = "bench:run/test=ring_commands"

[[fault]]
name  = "dr13_ram_write"
patch = "tests/cases/faults/dr13_ram_write.patch"
fails = "bench:run/test=ring_commands"

[[fault]]
name  = "rc1_plan_gate"
patch = "tests/cases/faults/rc1_plan_gate.patch"
fails = "bench:run/test=start_order_range"

[[fault]]
name  = "rc2_hop_count"
patch = "tests/cases/faults/rc2_hop_count.patch"
fails = "bench:run/test=ring_commands"

[[fault]]
name  = "rc3_framing"
patch = "tests/cases/faults/rc3_framing.patch"
fails = "bench:run/test=reset_in_traffic"

[[fault]]
name  = "rc3_header"
patch = "tests/cases/faults/rc3_header.patch"
fails = "bench:run/test=reset_in_traffic"

[[fault]]
name  = "rc4_burst_last"
patch = "tests/cases/faults/rc4_burst_last.patch"
fails = "bench:run/test=event_arithmetic"
