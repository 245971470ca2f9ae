include = "signoff/rxfe_common.toml"

# The testbench at the 1.0625 GHz grade, on the same RTL. Its design description is design.json with
# clk_core at 941 ps, written by make design-941.
design = "build/design_941.json"

[vars]
build = "build/rxfe"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Release 1.1's power goal, as release 1.3 had it.
[[goal]]
figure = "power_mw"
max = 44.0
