# ============================================================================
# ifu.toml
# Sign-off configuration of the flat IFU
# ============================================================================

include = ["signoff/ifu.limits.toml", "signoff/ifu_power_sources.toml"]
design = "design.json"
patience = 4

# The flow's results; -D flow=FOLDER reads another flow work folder
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/ifu/base/1_synth.v"
odb   = "$flow/results/asap7/ifu/base/6_final.odb"
gds   = "$flow/results/asap7/ifu/base/6_final.gds"

# The bump feed points are written by the floorplan (flow/bumps.tcl) and
# committed, so that the sign-off reads them without the flow.
[[rebuilt]]
committed = "signoff/ifu_power_sources.toml"
built     = "$flow/reports/asap7/ifu/base/ifu_power_sources.toml"

# Each SRAM counts at no less than its specified power at one access a cycle,
# the counter file at two. This comes on top of the fake Liberty's own.
[power.macro_mw]
fakeram_256x128    = 3.0
fakeram7_64x256    = 3.0
fakeram_256x64     = 1.5
fakeram7_256x32    = 1.0
fakeregfile_128x64 = 2.0

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/ifu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ifu_shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan, so the RTL ties scan_out low"
