include = "signoff/rxfe_common.toml"

# A layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/rxfe"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"
