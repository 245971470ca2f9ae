include = "signoff/rxfe_common.toml"
design = "design.json"

# A metal-only fix is judged in its own build folder against the base release it was patched from,
# whose synthesized netlist still holds the function. The base is release 1.3.
[vars]
build = "build/eco_trial"
base = "build/base/fa67908/src/build/rxfe"

[files]
synth = "$base/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]

# The base stays release 1.3, so the fix keeps release 1.1's power goal.
[[goal]]
figure = "power_mw"
max = 44.0
