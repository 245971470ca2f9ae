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

# PORTS
# Drivers and loads for every port; the shift-mode budgets for the functional ports, which shift
# from the scan clock.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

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
