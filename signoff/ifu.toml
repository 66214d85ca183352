# ============================================================================
# ifu.toml
# Sign-off configuration of the flat IFU
# ============================================================================

include = "signoff/ifu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ifu/base/1_synth.v"
odb   = "build/flow/results/asap7/ifu/base/6_final.odb"
gds   = "build/flow/results/asap7/ifu/base/6_final.gds"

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
