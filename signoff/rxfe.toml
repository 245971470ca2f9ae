include = "signoff/rxfe_common.toml"

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/rxfe"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The chip floorplan took release 1.1's pins, so they stay. The start is release 1.1's layout, rebuilt
# from its commit by the flow's pin-view targets.
[frozen]
start = "build/base/85e088f/src/build/rxfe/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the pins and outline of release 1.1 are fixed in the chip floorplan"
