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
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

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
# Scan, added by the layout flow
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location in the layout flow; the RTL declares the ports and ties scan_out low"
