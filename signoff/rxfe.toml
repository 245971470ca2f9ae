include = "signoff/rxfe_common.toml"
design = "design.json"

# Release 1.3 is a full spin of the RTL at the 1.2 GHz grade, judged with the pins, pin order and
# outline of release 1.2 kept. A layout built elsewhere is judged with -D build=FOLDER.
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

# The 1.2 GHz grade
[[goal]]
figure = "period_clk_core_ns"
max = 0.833

# Release 1.5 brings the workload's power to 38.0 mW, from 44.0 mW (release 1.1, 15% below release
# 1.0's 51.8 mW), with clock gates of their own for flop banks below the regional gates.
[[goal]]
figure = "power_mw"
max = 38.0
