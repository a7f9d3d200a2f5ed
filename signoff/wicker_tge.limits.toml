# Wicker-TGE sign-off limits, from the specification's targets

kind = "block"
kit  = "asap7"

# Planned size about 50,000 placed cells. The setting is twice that, so that
# synthesis settings alone, which move the count by half, stay inside it.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# No register drives more than 24 loads
[timing]
max_fanout = 24

# Core clock, functional mode: 1.06 GHz at SS 0.63 V 100 C
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

# Core clock, scan shift mode: 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# Ring clock, asynchronous to the core
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.3, 0.3]

# Through bus, in at west
[[timing.port]]
name     = ["pbus_in*"]
modes    = ["func"]
input_ns = [0.0, 0.380]

# Through bus, out at east
[[timing.port]]
name      = ["pbus_out*"]
modes     = ["func"]
output_ns = [0.0, 0.420]

# Descriptor port, north, across a channel from the packet builder
[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Configuration ring, south
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Macro power for the analysis, from the specification
[power.macro_mw]
fakeram_256x64     = 2.0
fakeram_256x128    = 3.0
fakeregfile_32x46  = 2.0
fakeregfile_64x64  = 2.0
fakeregfile_128x64 = 2.0

# Sustained throughput: one descriptor per two cycles at 1.06 GHz
[[goal]]
figure = "bench_mdesc_per_s"
min    = 530.0

# Outline fixed at RTL freeze: 191.16 x 127.44 um die (3:2), from 54%
# starting utilization of a 184.68 x 123.12 um core
[[goal]]
figure = "die_area_um2"
max    = 24362.0
