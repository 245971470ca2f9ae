include = "signoff/rxfe_common.toml"

# The next full spin: the flow from the current RTL to GDS, judged with the pins and outline of
# release 1.2 kept. A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/rxfe"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The chip floorplan took release 1.1's pins, which release 1.2 kept, so they stay. The start is
# release 1.2's layout, rebuilt from its commit by the base target of the metal-only fix.
[frozen]
start = "build/base/37d0555/src/build/rxfe/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the pins and outline of releases 1.1 and 1.2 are fixed in the chip floorplan"
