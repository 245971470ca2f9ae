include = "signoff/rxfe_common.toml"
design = "design.json"

# The derivative of release 1.3 in the tall outline: the same netlist, constraints and targets, with the
# pins on the south and north edges. A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/rxfe_tall"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The 1.2 GHz grade
[[goal]]
figure = "period_clk_core_ns"
max = 0.833

# Release 1.5 brings the workload's power to 38.0 mW, as for rxfe.
[[goal]]
figure = "power_mw"
max = 38.0
