# Sign-off of limmat_rop, flat on ASAP7
include = "signoff/limmat_rop.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/limmat_rop/synth.v"
def = "build/limmat_rop/9_detail_place.def"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains after global placement"

# Power
[power]
workload = "test=workload"
