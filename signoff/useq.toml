# Sign-off of the 900 MHz base
include = "signoff/useq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/useq/synth/useq.v"
def = "build/useq/final/useq.def"
gds = "build/useq/final/useq.gds"

[[mode]]
name = "func"
sdc = ["constraints/useq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/useq_shift.sdc"]

# SRAM models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout after the first global placement"
