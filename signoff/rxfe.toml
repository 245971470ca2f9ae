include = "signoff/rxfe.limits.toml"
design = "design.json"

[files]
synth = "build/rxfe/synth.v"
def = "build/rxfe/final.def"
gds = "build/rxfe/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rxfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxfe_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement"

# POWER
[power]
workload = "test=workload"
