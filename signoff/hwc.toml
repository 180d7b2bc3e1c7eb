# ============================================================================
# hwc.toml : sign-off configuration of the base revision
# ============================================================================

include = "signoff/hwc.limits.toml"
design = "designs/hwc.json"

[files]
synth = "build/hwc/1_synth.v"
def   = "build/hwc/6_final.def"
gds   = "build/hwc/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/hwc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hwc_shift.sdc"]

# Macros and their simulation models
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Routing
[routing]
top_supply_layer = "M9"

# Power
[power]
mode     = "func"
workload = "test=workload"
