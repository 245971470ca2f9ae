include = "signoff/rxfe_common.toml"

# Release 1.2.1 is release 1.2's routed layout, rebuilt from its commit, with a metal-only patch on
# its spare cells. The netlist synthesized from the current RTL is the reference that the patched
# layout must equal.
[vars]
build = "build/fix"
reference = "build/rxfe"
base = "build/base/37d0555/src/build/rxfe"

[files]
synth = "$reference/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# A metal-only fix keeps the base layers, pins and outline of the release it patches.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the base masks of release 1.2 are made before the fix, which may change metal and vias only"
